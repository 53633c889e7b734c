// Update count deposit bench

`timescale 1ns / 1ps

module count_deposit_tb;

  import lodos_tu_ref_pkg::*;

  localparam int RESPONSE_WAIT = 400;
  localparam int SLOT_WAIT = 400;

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

  // force_count and release_count, which hold the count's register or flops at deposit_value
  logic [15:0] deposit_value = '0;
  `include "count_deposit_targets.svh"

  always #0.5 clk = ~clk;

  int           failures = 0;
  int           checks = 0;
  int           last_writes = 0;
  int           preset_writes = 0;
  int           responses = 0;
  logic [383:0] response_data = '0;
  longint       cycle = 0;
  lodos_random  rng = new(11);

  // Watch the east link in the middle of each cycle
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && cycle > 8 && $isunknown({w_ready, e_valid, e_kind, e_index})) begin
      failures++;
      $display("count_deposit: FAIL control outputs unknown in cycle %0d", cycle);
    end
    if (e_valid === 1'b1 && e_kind === EAST_UPDATE && e_index === 7'(SLOT_CYCLES - 1)) last_writes++;
    if (e_valid === 1'b1 && e_kind === EAST_PRESET) preset_writes++;
    if (e_valid === 1'b1 && e_kind === EAST_RESPONSE) begin
      responses++;
      response_data = e_data;
    end
  end

  // Offer one beat from a falling edge until it is accepted
  task automatic send(logic [127:0] beat);
    w_valid = 1'b1;
    w_data = beat;
    while (w_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    w_valid = 1'b0;
    w_data = rng.wide();
  endtask

  // Read the count through a settings read and compare it
  task automatic read_count(logic [15:0] expected, string what);
    logic [127:0] beat;
    int seen;
    beat = rng.wide();
    beat[127:124] = 4'(KIND_PACKET);
    beat[123:120] = 4'(TYPE_READ);
    seen = responses;
    send(beat);
    for (int c = 0; c < RESPONSE_WAIT && responses == seen; c++) @(negedge clk);
    checks++;
    if (responses != seen + 1) begin
      failures++;
      $display("count_deposit: FAIL %s: %0d responses to one read", what, responses - seen);
    end else if (response_data[19:0] !== {4'(KIND_PACKET), STATUS_APPLIED, 4'(TYPE_READ), beat[119:112]}) begin
      failures++;
      $display("count_deposit: FAIL %s: response %05h to read %02h", what, response_data[19:0], beat[119:112]);
    end else if (count_of(response_data) !== expected) begin
      failures++;
      $display("count_deposit: FAIL %s: count %04h, expected %04h", what, count_of(response_data), expected);
    end else begin
      $display("count_deposit: ok   %s: count %04h", what, expected);
    end
  endtask

  // Send one snapshot of random beats and wait for its last write
  task automatic run_slot(string what);
    logic [127:0] beat;
    int seen;
    seen = last_writes;
    for (int b = 0; b < SNAPSHOT_BEATS; b++) begin
      beat = rng.wide();
      beat[127:124] = 4'(b < SAMPLE_BEATS ? KIND_SAMPLE : KIND_ERROR);
      send(beat);
    end
    for (int c = 0; c < SLOT_WAIT && last_writes == seen; c++) @(negedge clk);
    repeat (4) @(negedge clk);
    if (last_writes != seen + 1) begin
      failures++;
      $display("count_deposit: FAIL %s: %0d last writes", what, last_writes - seen);
    end
  endtask

  // Hold the count's value over one rising edge while the block is idle
  task automatic deposit(logic [15:0] value);
    deposit_value = value;
    force_count();
    @(negedge clk);
    release_count();
    @(negedge clk);
  endtask

  initial begin
    logic [15:0] value;
    $display("count_deposit: start, %0d lanes", LANES);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (130) @(negedge clk);
    if (preset_writes != SLOT_CYCLES) begin
      failures++;
      $display("count_deposit: FAIL the default preset gave %0d writes", preset_writes);
    end
    read_count('0, "after reset");

    // 2^i - 1 for bit i, then one update slot, which carries into bit i (i = 16 wraps to 0)
    for (int i = 1; i <= 16; i++) begin
      value = 16'((32'd1 << i) - 1);
      deposit(value);
      read_count(value, $sformatf("bit %0d, deposit of %04h", i, value));
      run_slot($sformatf("bit %0d", i));
      read_count(value + 16'd1, $sformatf("bit %0d, one slot after the deposit", i));
    end

    $display("count_deposit: %0d last writes, %0d reads, %0d of %0d checks failed", last_writes, checks, failures, checks);
    $display("count_deposit: done");
    $finish;
  end

endmodule
