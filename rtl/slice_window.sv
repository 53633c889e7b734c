// Slice sample window

module slice_window
  import lodos_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       reset,
  input  logic                       smp_valid,
  input  logic                       smp_preload,
  input  logic [2:0]                 smp_lane,
  input  logic [6*2*SAMPLE_BITS-1:0] smp_data,
  input  logic                       ctl_start,
  input  logic                       run,
  input  logic                       slide,
  output logic [2*SAMPLE_BITS-1:0]   sample [LANES]
);

  localparam int BEAT_BITS = 6 * 2 * SAMPLE_BITS;
  localparam int MODE_BITS = 2 * SAMPLE_BITS;

  logic [BEAT_BITS-1:0] preload [LANES];
  logic [BEAT_BITS-1:0] next_beat;
  logic [BEAT_BITS-1:0] window [LANES];
  logic [BEAT_BITS-1:0] window_next [LANES];
  logic                 preload_clock [LANES];
  logic                 next_clock;
  logic                 window_clock;
  logic                 next_enable;
  logic                 window_enable;

  // Capture preload beats by lane
  for (genvar k = 0; k < LANES; k++) begin : g_preload
    logic                 enable;
    logic [BEAT_BITS-1:0] beat;

    assign enable = (smp_valid & smp_preload & (smp_lane == 3'(k))) | reset;

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(preload_clock[k])
    );

    always_ff @(posedge preload_clock[k]) begin
      beat <= smp_data;
    end

    assign preload[k] = beat;
  end

  // Capture the next window beat
  assign next_enable = (smp_valid & ~smp_preload) | reset;

  clock_gate u_next_gate (
    .clk(clk),
    .enable(next_enable),
    .test_enable(scan_en),
    .gated_clk(next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_beat <= smp_data;
  end

  // Load, rotate or slide the window
  // The window rotates by one mode a cycle, so lane k's mode i = c mod 6 always sits in the low
  // bits and the multipliers need no mode multiplexer. After five rotations a slide realigns it.
  for (genvar k = 0; k < LANES; k++) begin : g_window
    logic [BEAT_BITS-1:0] shifted;

    if (k == LANES - 1) begin : g_last
      assign shifted = next_beat;
    end else begin : g_inner
      assign shifted = {window[k+1][MODE_BITS-1:0], window[k+1][BEAT_BITS-1:MODE_BITS]};
    end

    always_comb begin
      if (!run) begin
        window_next[k] = preload[k];
      end else if (slide) begin
        window_next[k] = shifted;
      end else begin
        window_next[k] = {window[k][MODE_BITS-1:0], window[k][BEAT_BITS-1:MODE_BITS]};
      end
    end

    assign sample[k] = window[k][MODE_BITS-1:0];
  end

  assign window_enable = ctl_start | run | reset;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(window_enable),
    .test_enable(scan_en),
    .gated_clk(window_clock)
  );

  always_ff @(posedge window_clock) begin
    window <= window_next;
  end

endmodule
