{
  "top": "hsr_top",
  "files": [
    "rtl/hsr_pkg.sv",
    "rtl/lib/hsr_clock_gate.sv",
    "rtl/lib/hsr_sync.sv",
    "rtl/lib/hsr_reset_sync.sv",
    "rtl/lib/hsr_sram_2p_64x64.sv",
    "rtl/tile/hsr_lane.sv",
    "rtl/tile/hsr_tile.sv",
    "rtl/tile/hsr_tile_drain.sv",
    "rtl/tile/hsr_tile_hazard.sv",
    "rtl/tile/hsr_tile_queue.sv",
    "rtl/tile/hsr_tile_setup.sv",
    "rtl/tile/hsr_tile_walker.sv",
    "rtl/top/hsr_bank.sv",
    "rtl/top/hsr_broadcast.sv",
    "rtl/top/hsr_decoder.sv",
    "rtl/top/hsr_mbist.sv",
    "rtl/top/hsr_reset_ctrl.sv",
    "rtl/top/hsr_resolve.sv",
    "rtl/top/hsr_tap.sv",
    "rtl/top/hsr_top.sv",
    "rtl/top/hsr_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gclk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsr_tb",
    "files": [
      "tb/hsr_tb_pkg.sv",
      "tb/hsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=peak_workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=same_block",
      "+test=resolve_order",
      "+test=reset",
      "+test=errors",
      "+test=bist_pass",
      "+test=bist_fault +sram_fault=g_bank[3].u_bank.u_tag1",
      "+test=bist_fault +sram_fault=u_macro",
      "+test=directed",
      "+test=tap_reset,bist_tap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hsr_tb_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "hsr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hsr_top/config.mk",
    "sdc": [
      "constraints/hsr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_depth_tests_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
