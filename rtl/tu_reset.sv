// Top reset stages

module tu_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic rst_n_sampled;
  logic rst_n_delayed;

  // Register the pin twice and hold the reset one cycle longer
  always_ff @(posedge clk) begin
    rst_n_sampled <= rst_n;
    rst_n_delayed <= rst_n_sampled;
    reset_n <= rst_n_sampled & rst_n_delayed;
  end

endmodule
