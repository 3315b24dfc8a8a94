rtl/ahb_regs.sv
tests/unit/ahb_regs_tb.sv
