// Update count wrap bench

`timescale 1ns / 1ps

module count_wrap_tb;

  import lodos_tu_ref_pkg::*;

  localparam int RESPONSE_WAIT = 400;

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

  always #0.5 clk = ~clk;

  int           slots = 65537;
  int           failures = 0;
  int           reads = 0;
  int           last_writes = 0;
  int           writes_at_response = 0;
  int           responses = 0;
  logic [383:0] response_data = '0;
  longint       cycle = 0;
  longint       cycle_limit;
  logic [127:0] samples[SNAPSHOT_BEATS];

  // Count last writes and take responses from the pins in the middle of each cycle
  always @(negedge clk) begin
    cycle++;
    if (e_valid === 1'b1 && e_kind === EAST_UPDATE && e_index === 7'(SLOT_CYCLES - 1)) last_writes++;
    if (e_valid === 1'b1 && e_kind === EAST_RESPONSE) begin
      responses++;
      response_data = e_data;
      writes_at_response = last_writes;
    end
    if (cycle > cycle_limit) begin
      $display("count_wrap: FAIL watchdog, %0d slots of %0d after %0d cycles", last_writes, slots, cycle);
      $display("count_wrap: done");
      $finish;
    end
  end

  // Offer one beat from a falling edge until it is accepted
  task automatic send(logic [127:0] beat);
    w_valid = 1'b1;
    w_data = beat;
    while (w_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    w_valid = 1'b0;
  endtask

  // A read's count must equal the last writes that the pins showed before its response
  task automatic read_count(string what);
    logic [127:0] beat;
    int seen;
    beat = '0;
    beat[127:124] = 4'(KIND_PACKET);
    beat[123:120] = 4'(TYPE_READ);
    beat[119:112] = 8'(reads);
    seen = responses;
    send(beat);
    for (int c = 0; c < RESPONSE_WAIT && responses == seen; c++) @(negedge clk);
    reads++;
    if (responses != seen + 1 || response_data[19:0] !== {4'(KIND_PACKET), STATUS_APPLIED, 4'(TYPE_READ), beat[119:112]}) begin
      failures++;
      $display("count_wrap: FAIL %s: %0d responses, the last %05h", what, responses - seen, response_data[19:0]);
    end else if (count_of(response_data) !== 16'(writes_at_response)) begin
      failures++;
      $display("count_wrap: FAIL %s: count %04h after %0d slots, expected %04h", what, count_of(response_data),
               writes_at_response, 16'(writes_at_response));
    end else begin
      $display("count_wrap: ok   %s: count %04h after %0d slots, cycle %0d", what, count_of(response_data),
               writes_at_response, cycle);
    end
  endtask

  // Read where the count is 2^i - 1 and 2^i, which crosses the carry into every bit and the wrap
  function automatic bit read_point(int count);
    for (int i = 0; i <= 16; i++) begin
      if (count == (1 << i) - 1 || count == (1 << i)) return 1;
    end
    return count == slots;
  endfunction

  initial begin
    void'($value$plusargs("slots=%d", slots));
    cycle_limit = longint'(slots) * 100 + 20000;
    $display("count_wrap: start, %0d update slots through the pins", slots);

    // one snapshot of fixed beats, sent again for every slot
    for (int b = 0; b < SNAPSHOT_BEATS; b++) begin
      samples[b] = {4'(b < SAMPLE_BEATS ? KIND_SAMPLE : KIND_ERROR), 124'(b * 32'h9E37_79B9)};
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    read_count("after reset");

    for (int s = 1; s <= slots; s++) begin
      foreach (samples[b]) send(samples[b]);
      if (read_point(s)) begin
        while (last_writes < s) @(negedge clk);
        read_count($sformatf("slot %0d", s));
      end
      if (s % 8192 == 0) $display("count_wrap: %0d slots sent by cycle %0d", s, cycle);
    end
    while (last_writes < slots) @(negedge clk);

    $display("count_wrap: %0d slots, %0d reads, %0d failed, %0d cycles", last_writes, reads, failures, cycle);
    $display("count_wrap: done");
    $finish;
  end

endmodule
