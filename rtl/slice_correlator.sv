// Slice correlator for one output mode

module slice_correlator
  import lodos_pkg::*;
(
  input  logic                           stage4_clock,
  input  logic                           stage5_clock,
  input  logic                           stage6_clock,
  input  logic [2*ERROR_BITS-1:0]        error [LANES],
  input  logic [2*SAMPLE_BITS-1:0]       sample [LANES],
  input  logic [3:0]                     step5,
  output logic signed [DELTA_BITS-1:0]   delta_i,
  output logic signed [DELTA_BITS-1:0]   delta_q
);

  localparam int REAL_PRODUCT_BITS = ERROR_BITS + SAMPLE_BITS;

  logic signed [REAL_PRODUCT_BITS-1:0] error_i_sample_i [LANES];
  logic signed [REAL_PRODUCT_BITS-1:0] error_q_sample_q [LANES];
  logic signed [REAL_PRODUCT_BITS-1:0] error_q_sample_i [LANES];
  logic signed [REAL_PRODUCT_BITS-1:0] error_i_sample_q [LANES];
  logic signed [GRADIENT_BITS-1:0]     gradient_i;
  logic signed [GRADIENT_BITS-1:0]     gradient_q;
  logic signed [GRADIENT_BITS-1:0]     gradient_i5;
  logic signed [GRADIENT_BITS-1:0]     gradient_q5;
  logic signed [DELTA_BITS-1:0]        scaled_i;
  logic signed [DELTA_BITS-1:0]        scaled_q;

  // Multiply each error by its sample
  // The four real products are registered apart and summed in the adder tree, which keeps the
  // multipliers short behind the window's wide fan-out.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic signed [ERROR_BITS-1:0]  error_i;
    logic signed [ERROR_BITS-1:0]  error_q;
    logic signed [SAMPLE_BITS-1:0] sample_i;
    logic signed [SAMPLE_BITS-1:0] sample_q;

    assign error_i = error[k][ERROR_BITS-1:0];
    assign error_q = error[k][2*ERROR_BITS-1:ERROR_BITS];
    assign sample_i = sample[k][SAMPLE_BITS-1:0];
    assign sample_q = sample[k][2*SAMPLE_BITS-1:SAMPLE_BITS];

    always_ff @(posedge stage4_clock) begin
      error_i_sample_i[k] <= error_i * sample_i;
      error_q_sample_q[k] <= error_q * sample_q;
      error_q_sample_i[k] <= error_q * sample_i;
      error_i_sample_q[k] <= error_i * sample_q;
    end
  end

  // Sum the lanes of e times the conjugate sample
  always_comb begin
    gradient_i = '0;
    gradient_q = '0;
    for (int k = 0; k < LANES; k++) begin
      gradient_i = gradient_i + GRADIENT_BITS'(error_i_sample_i[k]) + GRADIENT_BITS'(error_q_sample_q[k]);
      gradient_q = gradient_q + GRADIENT_BITS'(error_q_sample_i[k]) - GRADIENT_BITS'(error_i_sample_q[k]);
    end
  end

  always_ff @(posedge stage5_clock) begin
    gradient_i5 <= gradient_i;
    gradient_q5 <= gradient_q;
  end

  // Scale by the step shift
  assign scaled_i = {gradient_i5, 8'b0};
  assign scaled_q = {gradient_q5, 8'b0};

  always_ff @(posedge stage6_clock) begin
    delta_i <= scaled_i >>> step5;
    delta_q <= scaled_q >>> step5;
  end

endmodule
