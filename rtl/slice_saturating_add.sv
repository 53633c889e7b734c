// Saturating tap sum

module slice_saturating_add
  import lodos_pkg::*;
(
  input  logic signed [TAP_BITS-1:0]   tap,
  input  logic signed [DELTA_BITS-1:0] delta,
  output logic [TAP_BITS-1:0]          sum
);

  localparam logic [TAP_BITS-1:0] MAXIMUM = {1'b0, {(TAP_BITS - 1){1'b1}}};
  localparam logic [TAP_BITS-1:0] MINIMUM = {1'b1, {(TAP_BITS - 1){1'b0}}};

  logic signed [TAP_BITS:0] wide;

  assign wide = (TAP_BITS + 1)'(tap) + (TAP_BITS + 1)'(delta);

  // Clamp on overflow
  always_comb begin
    if (wide[TAP_BITS] == wide[TAP_BITS-1]) begin
      sum = wide[TAP_BITS-1:0];
    end else if (wide[TAP_BITS]) begin
      sum = MINIMUM;
    end else begin
      sum = MAXIMUM;
    end
  end

endmodule
