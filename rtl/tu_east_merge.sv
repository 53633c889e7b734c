// East link merge

module tu_east_merge
  import lodos_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [SLICES-1:0]       tap_valid,
  input  logic [SLICES-1:0][1:0]  tap_kind,
  input  logic [SLICES-1:0][6:0]  tap_index,
  input  logic [SLICES-1:0][95:0] tap_data,
  input  logic                    response_valid,
  input  logic [19:0]             response_data,
  output logic                    e_valid,
  output logic [1:0]              e_kind,
  output logic [6:0]              e_index,
  output logic [383:0]            e_data
);

  logic         arriving;
  logic [1:0]   kind_merged;
  logic [6:0]   index_merged;
  logic [383:0] data_merged;
  logic         capture_clk;
  logic         output_clk;
  logic         capture_valid;
  logic [1:0]   capture_kind;
  logic [6:0]   capture_index;
  logic [383:0] capture_data;

  // Merge the slices and the response, which are zero while not valid
  always_comb begin
    arriving = response_valid;
    kind_merged = response_valid ? EAST_RESPONSE : 2'd0;
    index_merged = 7'd0;
    data_merged = {364'd0, response_valid ? response_data : 20'd0};
    for (int slice = 0; slice < SLICES; slice++) begin
      arriving = arriving | tap_valid[slice];
      kind_merged = kind_merged | tap_kind[slice];
      index_merged = index_merged | tap_index[slice];
      data_merged[96*slice +: 96] = data_merged[96*slice +: 96] | tap_data[slice];
    end
  end

  // Capture the merged cycle
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(arriving | capture_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_kind <= 2'd0;
      capture_index <= 7'd0;
      capture_data <= 384'd0;
    end else begin
      capture_valid <= arriving;
      capture_kind <= kind_merged;
      capture_index <= index_merged;
      capture_data <= data_merged;
    end
  end

  // Drive the east link
  clock_gate u_output_gate (
    .clk(clk),
    .enable(capture_valid | e_valid | !reset_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n) begin
      e_valid <= 1'b0;
      e_kind <= 2'd0;
      e_index <= 7'd0;
      e_data <= 384'd0;
    end else begin
      e_valid <= capture_valid;
      e_kind <= capture_kind;
      e_index <= capture_index;
      e_data <= capture_data;
    end
  end
endmodule
