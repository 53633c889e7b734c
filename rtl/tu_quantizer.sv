// Error quantizer

module tu_quantizer
  import lodos_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        beat_error,
  input  logic [2:0]  beat_lane,
  input  logic [95:0] beat_body,
  output logic        err_valid,
  output logic [2:0]  err_lane,
  output logic [59:0] err_data
);

  logic        error_clk;
  logic [59:0] quantized;

  // Round to 5 bits from bits 7 to 2, since adding 4 before the shift only carries bit 2
  function automatic logic [4:0] quantize(input logic [5:0] upper);
    if (upper == 6'b011111)
      return 5'b01111;
    return upper[5:1] + {4'b0000, upper[0]};
  endfunction

  // Quantize I and Q of every output mode
  always_comb begin
    for (int mode = 0; mode < MODES; mode++) begin
      quantized[10*mode +: 5] = quantize(beat_body[16*mode+2 +: 6]);
      quantized[10*mode+5 +: 5] = quantize(beat_body[16*mode+10 +: 6]);
    end
  end

  // Broadcast the beat to the slices
  always_ff @(posedge clk) begin
    if (!reset_n)
      err_valid <= 1'b0;
    else
      err_valid <= beat_error;
  end

  clock_gate u_error_gate (
    .clk(clk),
    .enable(beat_error | !reset_n),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!reset_n)
      err_lane <= 3'd0;
    else
      err_lane <= beat_lane;
    err_data <= quantized;
  end

endmodule
