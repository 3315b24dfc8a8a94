rtl/selenge_pkg.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/key_ram.sv
rtl/key_store.sv
rtl/partition_control.sv
rtl/dot_product.sv
rtl/score_unit.sv
rtl/score_partition.sv
rtl/west_port.sv
rtl/query_buffer.sv
rtl/query_broadcast.sv
rtl/refill_router.sv
rtl/pass_control.sv
rtl/score_collect.sv
rtl/batch_sorter.sv
rtl/topk_merger.sv
rtl/east_port.sv
rtl/register_sync.sv
rtl/ahb_regs.sv
rtl/selenge_idx.sv
tests/unit/key_macro_model.sv
tb/selenge_idx_score_model.sv
tb/selenge_idx_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
