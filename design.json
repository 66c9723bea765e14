{
  "top": "obe",
  "files": [
    "rtl/obe_pkg.sv",
    "rtl/obe_tree_pkg.sv",
    "rtl/obe_order_pkg.sv",
    "rtl/obe_sram.sv",
    "rtl/obe_clock_gate.sv",
    "rtl/obe_sync.sv",
    "rtl/obe_flop_level.sv",
    "rtl/obe_free_map.sv",
    "rtl/obe_issue.sv",
    "rtl/obe_macro_level.sv",
    "rtl/obe_order.sv",
    "rtl/obe_queue.sv",
    "rtl/obe_reg_core.sv",
    "rtl/obe_reg_port.sv",
    "rtl/obe_registers.sv",
    "rtl/obe_reset_retime.sv",
    "rtl/obe_resolve.sv",
    "rtl/obe_result.sv",
    "rtl/obe_rebuild_layout.sv",
    "rtl/obe_rebuild_writer.sv",
    "rtl/obe_rebuild.sv",
    "rtl/obe_tree.sv",
    "rtl/obe_tree_find_first.sv",
    "rtl/obe_tree_first_onehot.sv",
    "rtl/obe_tree_stage.sv",
    "rtl/obe_undo_log.sv",
    "rtl/obe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "obe_tb",
    "files": [
      "tb/obe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/targets/ascending.hex",
      "tb/targets/descending.hex",
      "tb/targets/fill.hex",
      "tb/targets/drift.hex",
      "tb/targets/failing.hex",
      "tb/targets/occupancy.hex",
      "tb/targets/shrink.hex",
      "tb/targets/choice.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=operations",
      "+test=attach",
      "+test=best",
      "+test=failures",
      "+test=occupancy",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=registers +seed=2",
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=queries"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/book.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_mops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
