{
  "top": "lodos_tu",
  "files": [
    "rtl/lodos_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/slice_saturating_add.sv",
    "rtl/slice_round.sv",
    "rtl/slice_control.sv",
    "rtl/slice_window.sv",
    "rtl/slice_error_bank.sv",
    "rtl/slice_correlator.sv",
    "rtl/slice_tap_update.sv",
    "rtl/slice_output.sv",
    "rtl/lodos_slice.sv",
    "rtl/tu_reset.sv",
    "rtl/tu_ingress.sv",
    "rtl/tu_config.sv",
    "rtl/tu_quantizer.sv",
    "rtl/tu_snapshot_buffer.sv",
    "rtl/tu_streamer.sv",
    "rtl/tu_sequencer.sv",
    "rtl/tu_east_merge.sv",
    "rtl/lodos_tu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lodos_tu_tb",
    "files": [
      "tb/lodos_tu_ref_pkg.sv",
      "tb/lodos_tu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packets,read_settings",
      "+test=preset_between",
      "+test=packet_edges,read_cutoff",
      "+test=reset_idle,read_reset",
      "+test=reset_snapshot,reset_offered",
      "+test=reset_update",
      "+test=reset_preset",
      "+test=malformed",
      "+test=backpressure",
      "+test=extremes",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lodos_model.py",
  "macros": [
    "fakeregfile_128x64",
    "lodos_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lodos_tu.tcl",
    "sdc": [
      "constraints/lodos_tu_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
