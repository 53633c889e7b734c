{
  "top": "lodos_tu",
  "files": [
    "build/count/rtl/lodos_pkg.sv",
    "build/count/rtl/clock_gate.sv",
    "build/count/rtl/sram_2p_128x64.sv",
    "build/count/rtl/slice_saturating_add.sv",
    "build/count/rtl/slice_round.sv",
    "build/count/rtl/slice_control.sv",
    "build/count/rtl/slice_window.sv",
    "build/count/rtl/slice_error_bank.sv",
    "build/count/rtl/slice_correlator.sv",
    "build/count/rtl/slice_tap_update.sv",
    "build/count/rtl/slice_output.sv",
    "build/count/rtl/lodos_slice.sv",
    "build/count/rtl/tu_reset.sv",
    "build/count/rtl/tu_ingress.sv",
    "build/count/rtl/tu_config.sv",
    "build/count/rtl/tu_quantizer.sv",
    "build/count/rtl/tu_snapshot_buffer.sv",
    "build/count/rtl/tu_streamer.sv",
    "build/count/rtl/tu_sequencer.sv",
    "build/count/rtl/tu_east_merge.sv",
    "build/count/rtl/lodos_tu.sv"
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
      "+test=workload +final_revision +readback +count",
      "+test=packets,read_settings +final_revision +readback +count",
      "+test=preset_between,count_slots +final_revision +readback +count",
      "+test=packet_edges,read_cutoff,count_edges +final_revision +readback +count",
      "+test=reset_idle,read_reset +final_revision +readback +count",
      "+test=reset_snapshot,reset_offered +final_revision +readback +count",
      "+test=reset_update,count_reset +final_revision +readback +count",
      "+test=reset_preset,count_last_write +final_revision +readback +count",
      "+test=malformed +final_revision +readback +count",
      "+test=backpressure,count_owed +final_revision +readback +count",
      "+test=extremes +final_revision +readback +count",
      "+test=random +seed=3 +final_revision +leakage +readback +count"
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
