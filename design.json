{
  "top": "pagosa_l1d",
  "files": [
    "rtl/address_unit.sv",
    "rtl/apb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/dirty_queue.sv",
    "rtl/event_crossing.sv",
    "rtl/halt_array.sv",
    "rtl/halt_bank.sv",
    "rtl/link_reset.sv",
    "rtl/load_align.sv",
    "rtl/mask_crossing.sv",
    "rtl/miss_unit.sv",
    "rtl/plru.sv",
    "rtl/refill_buffer.sv",
    "rtl/request_queue.sv",
    "rtl/reset_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/secded_check.sv",
    "rtl/secded_encode.sv",
    "rtl/sram_data.sv",
    "rtl/sram_tag.sv",
    "rtl/stage_a.sv",
    "rtl/stage_w.sv",
    "rtl/store_buffer.sv",
    "rtl/store_merge.sv",
    "rtl/sum_decode.sv",
    "rtl/sync_bit.sv",
    "rtl/tag_compare.sv",
    "rtl/tag_lookup.sv",
    "rtl/way_sweep.sv",
    "rtl/writeback_buffer.sv",
    "rtl/pagosa_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pagosa_l1d_tb",
    "files": [
      "tb/tb_inject_pkg.sv",
      "tb/l1d_ref_pkg.sv",
      "tb/l2_model.sv",
      "tb/pagosa_l1d_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=evict",
      "+test=order",
      "+test=full",
      "+test=tagerr",
      "+test=mask",
      "+test=reset",
      "+test=preset",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/l1d_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
