{
  "top": "lodos_slice",
  "files": [
    "rtl/lodos_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/slice_error_bank.sv",
    "rtl/slice_window.sv",
    "rtl/lodos_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lodos_tu_tb",
    "files": ["tb/lodos_tu_tb.sv"],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/lodos_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/lodos_slice.tcl",
    "sdc": ["constraints/lodos_slice_func.sdc"]
  },
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
