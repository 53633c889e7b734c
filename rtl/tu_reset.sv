// Top reset stages

module tu_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sampled,
  output logic reset_n
);

  logic rst_n_delayed;

  // Register the pin twice and hold the reset one cycle longer. The first sample
  // also closes the west link one edge before the reset reaches the logic behind it.
  always_ff @(posedge clk) begin
    rst_n_sampled <= rst_n;
    rst_n_delayed <= rst_n_sampled;
    reset_n <= rst_n_sampled & rst_n_delayed;
  end

endmodule
