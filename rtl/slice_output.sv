// Slice output register

module slice_output
  import lodos_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            reset,
  input  logic                            valid8,
  input  logic                            preset8,
  input  logic [CYCLE_BITS-1:0]           cycle8,
  input  logic [MODES*2*ROUNDED_BITS-1:0] rounded,
  output logic                            tap_valid,
  output logic [1:0]                      tap_kind,
  output logic [6:0]                      tap_index,
  output logic [MODES*2*ROUNDED_BITS-1:0] tap_data
);

  logic output_clock;
  logic output_enable;
  logic load;

  // Run while a write enters or leaves
  assign output_enable = valid8 | tap_valid | reset;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  // Register the write, or zero after it
  assign load = valid8 & ~reset;

  always_ff @(posedge output_clock) begin
    tap_valid <= load;
    tap_kind <= load ? (preset8 ? 2'd2 : 2'd1) : 2'd0;
    tap_index <= load ? cycle8 : '0;
    tap_data <= load ? rounded : '0;
  end

endmodule
