{
  "top": "lodos_tu",
  "files": [
    "build/readback/rtl/lodos_pkg.sv",
    "build/readback/rtl/clock_gate.sv",
    "build/readback/rtl/sram_2p_128x64.sv",
    "build/readback/rtl/slice_saturating_add.sv",
    "build/readback/rtl/slice_round.sv",
    "build/readback/rtl/slice_control.sv",
    "build/readback/rtl/slice_window.sv",
    "build/readback/rtl/slice_error_bank.sv",
    "build/readback/rtl/slice_correlator.sv",
    "build/readback/rtl/slice_tap_update.sv",
    "build/readback/rtl/slice_output.sv",
    "build/readback/rtl/lodos_slice.sv",
    "build/readback/rtl/tu_reset.sv",
    "build/readback/rtl/tu_ingress.sv",
    "build/readback/rtl/tu_config.sv",
    "build/readback/rtl/tu_quantizer.sv",
    "build/readback/rtl/tu_snapshot_buffer.sv",
    "build/readback/rtl/tu_streamer.sv",
    "build/readback/rtl/tu_sequencer.sv",
    "build/readback/rtl/tu_east_merge.sv",
    "build/readback/rtl/lodos_tu.sv"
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
      "+test=workload +final_revision +readback",
      "+test=packets,read_settings +final_revision +readback",
      "+test=preset_between +final_revision +readback",
      "+test=packet_edges,read_cutoff +final_revision +readback",
      "+test=reset_idle,read_reset +final_revision +readback",
      "+test=reset_snapshot,reset_offered +final_revision +readback",
      "+test=reset_update +final_revision +readback",
      "+test=reset_preset +final_revision +readback",
      "+test=malformed +final_revision +readback",
      "+test=backpressure +final_revision +readback",
      "+test=extremes +final_revision +readback",
      "+test=random +seed=3 +final_revision +leakage +readback"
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
