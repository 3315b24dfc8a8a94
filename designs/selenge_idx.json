{
  "top": "selenge_idx",
  "files": [
    "rtl/selenge_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/key_ram.sv",
    "rtl/key_store.sv",
    "rtl/partition_control.sv",
    "rtl/dot_product.sv",
    "rtl/score_unit.sv",
    "rtl/score_partition.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/west_port.sv",
    "rtl/query_buffer.sv",
    "rtl/query_broadcast.sv",
    "rtl/refill_router.sv",
    "rtl/pass_control.sv",
    "rtl/score_collect.sv",
    "rtl/batch_sorter.sv",
    "rtl/topk_merger.sv",
    "rtl/east_port.sv",
    "rtl/register_sync.sv",
    "rtl/ahb_regs.sv",
    "rtl/selenge_idx.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "selenge_idx_tb",
    "files": [
      "tb/selenge_idx_score_model.sv",
      "tb/selenge_idx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=swap +seed=3",
      "+test=workload",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=errors +seed=6",
      "+test=crossing +seed=7 +fabric_ppm=2000",
      "+test=vectors"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/selenge_idx.sdc"
    ]
  },
  "inc": [],
  "macros": [
    "fakeram_256x64",
    "score_partition"
  ],
  "platform": "asap7",
  "model": "model/selenge_model.py",
  "spec": "doc/specification.rst",
  "goal": {
    "figure": "bench_tokens_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
