{
  "top": "lodos_tu",
  "files": [
    "build/leak/rtl/lodos_pkg.sv",
    "build/leak/rtl/clock_gate.sv",
    "build/leak/rtl/sram_2p_128x64.sv",
    "build/leak/rtl/slice_saturating_add.sv",
    "build/leak/rtl/slice_round.sv",
    "build/leak/rtl/slice_control.sv",
    "build/leak/rtl/slice_window.sv",
    "build/leak/rtl/slice_error_bank.sv",
    "build/leak/rtl/slice_correlator.sv",
    "build/leak/rtl/slice_tap_update.sv",
    "build/leak/rtl/slice_output.sv",
    "build/leak/rtl/lodos_slice.sv",
    "build/leak/rtl/tu_reset.sv",
    "build/leak/rtl/tu_ingress.sv",
    "build/leak/rtl/tu_config.sv",
    "build/leak/rtl/tu_quantizer.sv",
    "build/leak/rtl/tu_snapshot_buffer.sv",
    "build/leak/rtl/tu_streamer.sv",
    "build/leak/rtl/tu_sequencer.sv",
    "build/leak/rtl/tu_east_merge.sv",
    "build/leak/rtl/lodos_tu.sv"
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
      "+test=workload +final_revision",
      "+test=packets,read_settings +final_revision",
      "+test=preset_between +final_revision",
      "+test=packet_edges,read_cutoff +final_revision",
      "+test=reset_idle,read_reset +final_revision",
      "+test=reset_snapshot,reset_offered +final_revision",
      "+test=reset_update +final_revision",
      "+test=reset_preset +final_revision",
      "+test=malformed +final_revision",
      "+test=backpressure +final_revision",
      "+test=extremes +final_revision",
      "+test=random +seed=3 +final_revision +leakage"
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
