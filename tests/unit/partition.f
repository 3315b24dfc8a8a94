rtl/selenge_pkg.sv
rtl/clock_gate.sv
rtl/key_ram.sv
rtl/key_store.sv
rtl/partition_control.sv
rtl/dot_product.sv
rtl/score_unit.sv
rtl/score_partition.sv
tests/unit/key_macro_model.sv
tests/unit/score_reference.sv
tests/unit/partition_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
