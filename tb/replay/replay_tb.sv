// Case replay bench

module replay_tb;

  localparam int MAX_ITEMS = 16384;
  localparam int MAX_CYCLES = 32768;

  localparam logic [3:0] ITEM_BEAT = 4'd1;
  localparam logic [3:0] ITEM_IDLE = 4'd2;
  localparam logic [3:0] ITEM_UNTIL = 4'd3;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic w_valid = 1'b0;
  logic w_ready;
  logic [127:0] w_data = '0;
  logic e_valid;
  logic [1:0] e_kind;
  logic [6:0] e_index;
  logic [383:0] e_data;

  // Items are {op, argument, beat}; resets hold rst_n for each cycle
  logic [163:0] items [MAX_ITEMS];
  logic reset_pattern [MAX_CYCLES];

  string stream_file;
  string reset_file;
  int cycles;
  int position;
  int idle_left;
  logic ready_seen;
  logic settled;
  logic [3:0] op;
  logic [31:0] argument;

  lodos_tu dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .e_valid(e_valid),
    .e_kind(e_kind),
    .e_index(e_index),
    .e_data(e_data)
  );

  always #1 clk = ~clk;

  initial begin
    // Read the case
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("resets=%s", reset_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "REPLAY needs +stream=, +resets= and +cycles=");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "REPLAY case longer than %0d cycles", MAX_CYCLES);
    end
    $readmemh(stream_file, items);
    $readmemb(reset_file, reset_pattern);
    position = 0;
    idle_left = -1;
    ready_seen = 1'b0;

    // Inputs change at the falling edge, so cycle n's inputs are sampled at edge n + 1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Step past the item of the last cycle
      op = items[position][163:160];
      if (cycle > 0 && op == ITEM_BEAT && w_valid && ready_seen) begin
        position++;
      end else if (cycle > 0 && op == ITEM_IDLE) begin
        idle_left--;
      end

      // Offer this cycle's item
      settled = 1'b0;
      while (!settled) begin
        op = items[position][163:160];
        argument = items[position][159:128];
        if (op == ITEM_BEAT) begin
          w_valid = 1'b1;
          w_data = items[position][127:0];
          settled = 1'b1;
        end else if (op == ITEM_UNTIL && cycle < argument) begin
          w_valid = 1'b0;
          w_data = '0;
          settled = 1'b1;
        end else if (op == ITEM_UNTIL) begin
          position++;
        end else if (op == ITEM_IDLE) begin
          if (idle_left < 0) begin
            idle_left = argument;
          end
          if (idle_left > 0) begin
            w_valid = 1'b0;
            w_data = '0;
            settled = 1'b1;
          end else begin
            idle_left = -1;
            position++;
          end
        end else begin
          w_valid = 1'b0;
          w_data = '0;
          settled = 1'b1;
        end
      end
      rst_n = reset_pattern[cycle];
      ready_seen = w_ready === 1'b1;

      $display("C %0d %b %b %b %b %h %h %h", cycle, rst_n, w_valid, w_ready, e_valid, e_kind, e_index, e_data);
    end
    $display("REPLAY END %0d", cycles);
    $finish;
  end

endmodule
