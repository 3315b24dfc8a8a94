-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/clock_gate.sv
rtl/score_collect.sv
rtl/batch_sorter.sv
rtl/topk_merger.sv
rtl/east_port.sv
tests/unit/datapath_tb.sv
