// Tap rounding to 8 bits

module slice_round
  import lodos_pkg::*;
(
  input  logic [TAP_BITS-1:0]     tap,
  output logic [ROUNDED_BITS-1:0] rounded
);

  localparam int SHIFT = TAP_BITS - ROUNDED_BITS;
  localparam logic [ROUNDED_BITS-1:0] MAXIMUM = {1'b0, {(ROUNDED_BITS - 1){1'b1}}};

  logic [ROUNDED_BITS-1:0] upper;
  logic                    half;

  assign upper = tap[TAP_BITS-1:SHIFT];
  assign half = tap[SHIFT-1];

  // Add half an LSB and clamp at the top
  // Only the largest value can overflow, because adding half rounds up by at most one.
  always_comb begin
    if (half && upper == MAXIMUM) begin
      rounded = MAXIMUM;
    end else begin
      rounded = upper + ROUNDED_BITS'(half);
    end
  end

endmodule
