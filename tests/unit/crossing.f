-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/register_sync.sv
rtl/ahb_regs.sv
tests/unit/crossing_tb.sv
