// Slice error bank

module slice_error_bank
  import lodos_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      reset,
  input  logic                      err_valid,
  input  logic [2:0]                err_lane,
  input  logic [6*2*ERROR_BITS-1:0] err_data,
  input  logic                      ctl_start,
  output logic [6*2*ERROR_BITS-1:0] error [LANES]
);

  localparam int BEAT_BITS = 6 * 2 * ERROR_BITS;

  logic [BEAT_BITS-1:0] staged [LANES-1];
  logic [BEAT_BITS-1:0] active [LANES];
  logic                 staged_clock [LANES-1];
  logic                 active_clock;
  logic                 active_enable;

  // Stage error beats 0 to LANES - 2
  for (genvar k = 0; k < LANES - 1; k++) begin : g_staged
    logic                 enable;
    logic [BEAT_BITS-1:0] beat;

    assign enable = (err_valid & (err_lane == 3'(k))) | reset;

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(staged_clock[k])
    );

    always_ff @(posedge staged_clock[k]) begin
      beat <= err_data;
    end

    assign staged[k] = beat;
  end

  // Take the staged beats and the last beat at slot start
  assign active_enable = ctl_start | reset;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(active_enable),
    .test_enable(scan_en),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock) begin
    for (int k = 0; k < LANES - 1; k++) begin
      active[k] <= staged[k];
    end
    active[LANES-1] <= err_data;
  end

  assign error = active;

endmodule
