rtl/selenge_pkg.sv
rtl/clock_gate.sv
rtl/dot_product.sv
rtl/score_unit.sv
tests/unit/score_reference.sv
tests/unit/score_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
