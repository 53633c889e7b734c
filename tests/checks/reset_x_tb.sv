// Four-state reset bench

`timescale 1ns / 1ps

module reset_x_tb;

  // Edges are counted from 1. The reset is low at edges 1 to RESET_EDGES, so
  // k = 1 and j = RESET_EDGES + 1 in the specification's reset table.
  localparam int RESET_EDGES = 4;
  localparam int FIRST_EDGE = 1;
  localparam int RELEASE_EDGE = RESET_EDGES + 1;
  localparam int TOP_DEFINED = FIRST_EDGE + 2;
  localparam int SLICE_DEFINED = FIRST_EDGE + 3;
  localparam int COUNT_DEFINED = RELEASE_EDGE;
  localparam int LAST_EDGE = RELEASE_EDGE + 13 + 96 + 24;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         w_valid = 1'b0;
  logic         w_ready;
  logic [127:0] w_data = '0;
  logic         e_valid;
  logic [1:0]   e_kind;
  logic [6:0]   e_index;
  logic [383:0] e_data;

  lodos_tu dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .w_valid  (w_valid),
    .w_ready  (w_ready),
    .w_data   (w_data),
    .e_valid  (e_valid),
    .e_kind   (e_kind),
    .e_index  (e_index),
    .e_data   (e_data)
  );

  int unknown = 0;
  int first_known_top = 0;
  int writes = 0;
  int first_write = 0;

  // Update count, from its register or the flops that the run lists, with no bit listed in other revisions
  logic [15:0]  count_bits;
  logic [15:0]  count_listed;
  int count_wrong = 0;
  int count_zero_from = 0;

  reset_x_count count_probe (
    .bits   (count_bits),
    .listed (count_listed)
  );

  // Report a control output that is unknown after its defined edge
  task automatic judge(string name, logic [15:0] value, int edge_number, int defined);
    if ($isunknown(value)) begin
      if (edge_number >= defined) begin
        unknown++;
        if (unknown <= 20)
          $display("reset_x: FAIL %s is %b after edge %0d (defined from edge %0d)", name, value, edge_number, defined);
      end
    end
  endtask

  initial begin
    $display("reset_x: rst_n low at edges %0d to %0d, high from edge %0d", FIRST_EDGE, RESET_EDGES, RELEASE_EDGE);
    for (int edge_number = 1; edge_number <= LAST_EDGE; edge_number++) begin
      #0.5 clk = 1'b1;
      #0.25 rst_n = edge_number >= RESET_EDGES;
      #0.25 clk = 1'b0;

      // Judge the outputs in the cycle after the edge
      judge("w_ready", 16'(w_ready), edge_number, TOP_DEFINED);
      judge("e_valid", 16'(e_valid), edge_number, TOP_DEFINED);
      judge("e_kind", 16'(e_kind), edge_number, TOP_DEFINED);
      judge("e_index", 16'(e_index), edge_number, TOP_DEFINED);
      judge("u_slice0.tap_valid", 16'(dut.u_slice0.tap_valid), edge_number, SLICE_DEFINED);
      judge("u_slice0.tap_kind", 16'(dut.u_slice0.tap_kind), edge_number, SLICE_DEFINED);
      judge("u_slice0.tap_index", 16'(dut.u_slice0.tap_index), edge_number, SLICE_DEFINED);
      judge("u_slice1.tap_valid", 16'(dut.u_slice1.tap_valid), edge_number, SLICE_DEFINED);
      judge("u_slice1.tap_kind", 16'(dut.u_slice1.tap_kind), edge_number, SLICE_DEFINED);
      judge("u_slice1.tap_index", 16'(dut.u_slice1.tap_index), edge_number, SLICE_DEFINED);
      judge("u_slice2.tap_valid", 16'(dut.u_slice2.tap_valid), edge_number, SLICE_DEFINED);
      judge("u_slice2.tap_kind", 16'(dut.u_slice2.tap_kind), edge_number, SLICE_DEFINED);
      judge("u_slice2.tap_index", 16'(dut.u_slice2.tap_index), edge_number, SLICE_DEFINED);
      judge("u_slice3.tap_valid", 16'(dut.u_slice3.tap_valid), edge_number, SLICE_DEFINED);
      judge("u_slice3.tap_kind", 16'(dut.u_slice3.tap_kind), edge_number, SLICE_DEFINED);
      judge("u_slice3.tap_index", 16'(dut.u_slice3.tap_index), edge_number, SLICE_DEFINED);

      // Judge the count, which the reset must clear, not merely make known
      // The ECO can fold the clear into the exclusive-OR, as (count & reset_n | toggle) & (~count & reset_n |
      // ~toggle), which four-state simulation resolves only once the toggle is known, an edge after the capture
      // register clears. The count is therefore judged from the reset's release, and the edge from which it was
      // zero is printed.
      if ((count_bits & count_listed) !== 16'd0)
        count_zero_from = edge_number + 1;
      if (edge_number >= COUNT_DEFINED) begin
        for (int count_bit = 0; count_bit < 16; count_bit++) begin
          if (count_listed[count_bit] && count_bits[count_bit] !== 1'b0) begin
            count_wrong++;
            if (count_wrong <= 20)
              $display("reset_x: FAIL count bit %0d is %b after edge %0d (0 from edge %0d)", count_bit,
                       count_bits[count_bit], edge_number, COUNT_DEFINED);
          end
        end
      end

      // Note where the run leaves X, and count the default preset's writes
      if (first_known_top == 0 && !$isunknown({w_ready, e_valid, e_kind, e_index}))
        first_known_top = edge_number;
      if (e_valid === 1'b1) begin
        writes++;
        if (first_write == 0)
          first_write = edge_number;
      end
    end

    $display("reset_x: top control outputs known from edge %0d", first_known_top);
    $display("reset_x: %0d east writes from edge %0d", writes, first_write);
    $display("reset_x: %0d unknown values after their defined edge", unknown);
    if (count_listed !== 16'd0)
      $display("reset_x: count bits 0 from edge %0d, judged from edge %0d", count_zero_from, COUNT_DEFINED);
    $display("reset_x: %0d count bits listed, %0d count values not 0 after their defined edge", $countones(count_listed),
             count_wrong);
    if (first_known_top > 0 && first_known_top <= 2)
      $display("reset_x: note the outputs were known before the reset reached them, so the run may not start from X");
    $display("reset_x: done");
    $finish;
  end

endmodule
