// Lodos-TU top-level testbench

`timescale 1ns / 1ps

module lodos_tu_tb;

  import lodos_tu_ref_pkg::*;

  localparam longint EDGE_LIMIT = 12000;
  localparam int ERROR_LIMIT = 20;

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

  // Run settings
  real         period_ns = 1.0;
  string       test_name = "workload";
  int          seed = 1;
  lodos_random rng;
  lodos_tu_ref model;

  // Link driver
  typedef struct {
    bit           idle;
    int           cycles;
    int           mark;
    logic [127:0] data;
  } item_t;

  item_t        items[$];
  bit           offering = 0;
  item_t        offered;
  int           idle_left = 0;
  int           gap_percent = 0;
  bit           offer_in_reset = 1;
  int           reset_request = 0;
  int           reset_left = 0;
  bit           accepted_now = 0;
  longint       marked[int];

  // Observation
  event         observed;
  longint       edge_number = 0;
  int           errors = 0;
  int           writes_checked = 0;
  int           responses_checked = 0;
  int           cycles_checked = 0;
  longint       last_beats[$];
  longint       first_writes[$];
  int           latency_seen = -1;
  int           beats_accepted = 0;
  int           reads_seen = 0;
  longint       read_edge = -1;
  logic [383:0] read_data = '0;
  logic [15:0]  read_counts[$];
  longint       last_write_edge = -1;

  // Reset table
  bit           rst_before = 1'b1;
  longint       reset_fall = -1;
  longint       reset_rise = -1;
  longint       last_reset_rise = -1;
  longint       last_reset_fall = -1;
  int           resets_checked = 0;

  logic [127:0] staged[$];
  int           preset_slice = 0;
  int           step_tag = 0;

  // Link log
  typedef struct {
    longint       at;
    logic [127:0] data;
  } logged_t;

  bit           link_log = 0;
  logged_t      accepted_log[$];
  logged_t      response_log[$];
  longint       idle_log[$];
  int           offered_resets = 0;
  int           taken_at_close = 0;
  int           steps_dropped = 0;
  int           steps_answered = 0;

  // Report a fault, and stop once there are too many to read
  function automatic void fail(string message);
    errors++;
    $display("test %s: FAULT at edge %0d: %s", test_name, edge_number, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $error("test %s stopped after %0d faults", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string describe(east_t value);
    return $sformatf("valid %0b kind %0d index %0d data %h", value.valid, value.kind, value.index, value.data);
  endfunction

  // Compare one east cycle and name the first differing tap
  function automatic void check_east(east_t expected, east_t seen);
    if (seen === expected) begin
      if (expected.valid && expected.kind == EAST_RESPONSE) responses_checked++;
      if (expected.valid && expected.kind != EAST_RESPONSE) writes_checked++;
      return;
    end
    if (expected.valid && expected.kind != EAST_RESPONSE && seen.valid === 1'b1 && seen.kind === expected.kind && seen.index === expected.index) begin
      for (int s = 0; s < 4; s++) begin
        for (int o = 0; o < 6; o++) begin
          if (seen.data[96 * s + 16 * o +: 16] !== expected.data[96 * s + 16 * o +: 16]) begin
            fail($sformatf("write %0d, slice %0d, output mode %0d, input mode %0d, tap %0d: expected I %0d Q %0d, seen I %0d Q %0d",
                           expected.index, s, o, expected.index % 6, 16 * s + 15 - expected.index / 6,
                           $signed(expected.data[96 * s + 16 * o +: 8]), $signed(expected.data[96 * s + 16 * o + 8 +: 8]),
                           $signed(seen.data[96 * s + 16 * o +: 8]), $signed(seen.data[96 * s + 16 * o + 8 +: 8])));
            return;
          end
        end
      end
    end
    fail($sformatf("east link: expected %s, seen %s", describe(expected), describe(seen)));
  endfunction

  // Check a settings read's answer beyond the model: status 0 with the settings in bits 64 to 20 in
  // the readback revision, status 1 with every bit above 19 zero in the others
  function automatic void check_read(east_t seen);
    if (seen.valid !== 1'b1 || seen.kind !== EAST_RESPONSE || seen.data[19:16] !== 4'(KIND_PACKET) ||
        seen.data[11:8] !== 4'(TYPE_READ))
      return;
    reads_seen++;
    read_edge = edge_number;
    read_data = seen.data;
    read_counts.push_back(count_of(seen.data));
    if (model.count_revision) begin
      if (seen.data[15:12] !== STATUS_APPLIED || (seen.data & ~count_field('1)) >> 65 !== '0)
        fail($sformatf("settings read answered with status %0d and bits above 64 %h", seen.data[15:12], seen.data[383:65]));
    end else if (model.readback_revision) begin
      if (seen.data[15:12] !== STATUS_APPLIED || seen.data[383:65] !== '0)
        fail($sformatf("settings read answered with status %0d and bits above 64 %h", seen.data[15:12], seen.data[383:65]));
    end else if (seen.data[15:12] !== STATUS_UNKNOWN || seen.data[383:20] !== '0) begin
      fail($sformatf("settings read answered with status %0d and bits above 19 %h", seen.data[15:12], seen.data[383:20]));
    end
  endfunction

  // Compare the last read with given settings, in the readback revision
  function automatic void expect_read(int step, logic [35:0] freeze, int leak, string what);
    if (!model.readback_revision) return;
    if (read_data[23:20] !== 4'(step) || read_data[59:24] !== freeze || read_data[64:60] !== 5'(leak))
      fail($sformatf("%s: read K %0d freeze %h S %0d, expected K %0d freeze %h S %0d", what, read_data[23:20],
                     read_data[59:24], read_data[64:60], step, freeze, leak));
  endfunction

  // Compare the last read's update count with a value counted by the test, in the count revision
  function automatic void expect_count(int count, string what);
    if (!model.count_revision) return;
    if (read_edge < 0 || count_of(read_data) !== 16'(count))
      fail($sformatf("%s: read count %0d, expected %0d", what, count_of(read_data), count));
  endfunction

  // Check the reset table from the raw pins
  function automatic void check_reset_table(longint n, bit rst_sampled, logic ready_sampled, east_t seen);
    if (!rst_sampled && rst_before) begin
      reset_fall = n;
      last_reset_fall = n;
      reset_rise = -1;
    end
    if (rst_sampled && !rst_before && reset_fall >= 0) begin
      reset_rise = n;
      last_reset_rise = n;
    end
    rst_before = rst_sampled;
    if (reset_fall < 0 || !model.known) return;
    if (n >= reset_fall + 2 && (reset_rise < 0 || n <= reset_rise + 3) && ready_sampled !== 1'b0)
      fail($sformatf("reset table: w_ready high at edge k + %0d", n - reset_fall));
    if (n >= reset_fall + 3 && (reset_rise < 0 || n <= reset_rise + 12) && seen.valid !== 1'b0)
      fail($sformatf("reset table: e_valid high at edge k + %0d", n - reset_fall));
    if (reset_rise >= 0 && n == reset_rise + 4 && ready_sampled !== 1'b1)
      fail("reset table: w_ready low at edge j + 4");
    if (reset_rise >= 0 && n == reset_rise + 13) begin
      if (seen.valid !== 1'b1 || seen.kind !== EAST_PRESET || seen.index !== 7'd0)
        fail($sformatf("reset table: no first preset write at edge j + 13, seen %s", describe(seen)));
      $display("test %s: reset from edge %0d to %0d, w_ready and e_valid checked edge by edge", test_name, reset_fall, reset_rise);
      resets_checked++;
      reset_fall = -1;
    end
  endfunction

  // Sample the pins before edge n and step the model
  task automatic observe();
    east_t seen;
    east_t expected;
    edge_number++;
    seen = {e_valid, e_kind, e_index, e_data};
    if (edge_number > EDGE_LIMIT) begin
      $display("BENCH FAIL");
      $error("test %s: watchdog, no end after %0d edges", test_name, EDGE_LIMIT);
      $finish;
    end

    if (model.known) begin
      cycles_checked++;
      if (w_ready !== model.ready) fail($sformatf("w_ready %b, expected %0b", w_ready, model.ready));
      expected = model.east_at(edge_number);
      check_east(expected, seen);
      check_read(seen);
    end else begin
      void'(model.east_at(edge_number));
    end
    check_reset_table(edge_number, rst_n === 1'b1, w_ready, seen);

    if (model.known && seen.valid === 1'b1 && seen.kind === EAST_UPDATE && seen.index === 7'(SLOT_CYCLES - 1))
      last_write_edge = edge_number;

    // measure latency from the pins
    if (model.known && seen.valid === 1'b1 && seen.kind === EAST_UPDATE && seen.index === 7'd0) begin
      first_writes.push_back(edge_number);
      if (last_beats.size() == 0) begin
        fail("a first update write with no last beat before it");
      end else begin
        if (latency_seen < 0) latency_seen = int'(edge_number - last_beats[0]);
        if (edge_number - last_beats[0] != LATENCY)
          fail($sformatf("latency %0d cycles, expected %0d", edge_number - last_beats[0], LATENCY));
        void'(last_beats.pop_front());
      end
    end

    accepted_now = w_valid === 1'b1 && w_ready === 1'b1;
    if (accepted_now) beats_accepted++;
    // log the link while a test reads it
    if (link_log) begin
      if (w_valid !== 1'b1) idle_log.push_back(edge_number);
      if (accepted_now) accepted_log.push_back('{edge_number, w_data});
      if (seen.valid === 1'b1 && seen.kind === EAST_RESPONSE) response_log.push_back('{edge_number, 128'(seen.data[19:0])});
    end
    if (accepted_now && offering && offered.mark != 0) marked[offered.mark] = edge_number;
    model.clock_edge(edge_number, rst_n === 1'b1, accepted_now, w_data);
    if (model.fault != "") begin
      fail(model.fault);
      model.fault = "";
    end
    if (model.last_beat) last_beats.push_back(edge_number);
    if (model.in_reset) begin
      while (last_beats.size() > 0 && last_beats[$] + LATENCY > edge_number) void'(last_beats.pop_back());
    end
  endtask

  // Choose the inputs of the next cycle
  task automatic drive();
    logic rst_next;
    if (offering && accepted_now) offering = 0;
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
    end
    rst_next = reset_left == 0;
    if (reset_left > 0) reset_left--;

    if (!offering) begin
      if (idle_left > 0) begin
        idle_left--;
      end else if (items.size() > 0) begin
        if (items[0].idle) begin
          idle_left = items[0].cycles - 1;
          void'(items.pop_front());
        end else if (gap_percent == 0 || rng.below(100) >= gap_percent) begin
          offered = items.pop_front();
          offering = 1;
        end
      end
    end

    rst_n = rst_next;
    if (offering && (rst_next || offer_in_reset)) begin
      w_valid = 1'b1;
      w_data = offered.data;
    end else begin
      w_valid = 1'b0;
      w_data = rng.wide();
    end
  endtask

  // Stimulus helpers

  task automatic cycles(int count);
    repeat (count) @(observed);
  endtask

  function automatic void push(logic [127:0] beat, int mark = 0);
    item_t item;
    item.idle = 0;
    item.cycles = 0;
    item.mark = mark;
    item.data = beat;
    items.push_back(item);
  endfunction

  function automatic void push_idle(int count);
    item_t item;
    item.idle = 1;
    item.cycles = count;
    item.mark = 0;
    item.data = '0;
    items.push_back(item);
  endfunction

  function automatic bit link_empty();
    return items.size() == 0 && idle_left == 0 && (!offering || accepted_now);
  endfunction

  task automatic wait_sent();
    @(observed);
    while (!link_empty()) @(observed);
  endtask

  task automatic wait_quiet();
    wait_sent();
    while (!model.quiet(edge_number) || reset_left > 0 || reset_request > 0) @(observed);
  endtask

  task automatic wait_mark(int mark);
    while (!marked.exists(mark)) @(observed);
  endtask

  task automatic reset_block(int low_cycles);
    reset_request = low_cycles;
    @(observed);
    while (reset_left > 0 || reset_request > 0) @(observed);
    cycles(2);
    while (model.in_reset) @(observed);
  endtask

  function automatic void progress(string what);
    $display("test %s: %s at edge %0d, %0d update and %0d preset slots, %0d writes and %0d responses checked",
             test_name, what, edge_number, model.update_slots, model.preset_slots, writes_checked, responses_checked);
  endfunction

  // Beats

  function automatic logic [127:0] sample_beat();
    logic [127:0] beat;
    beat = rng.wide();
    beat[127:124] = 4'(KIND_SAMPLE);
    return beat;
  endfunction

  function automatic logic [127:0] error_beat();
    logic [127:0] beat;
    beat = rng.wide();
    beat[127:124] = 4'(KIND_ERROR);
    return beat;
  endfunction

  function automatic logic [127:0] sample_beat_of(logic [71:0] modes);
    logic [127:0] beat;
    beat = rng.wide();
    beat[127:124] = 4'(KIND_SAMPLE);
    beat[71:0] = modes;
    return beat;
  endfunction

  function automatic logic [127:0] error_beat_of(logic [95:0] modes);
    logic [127:0] beat;
    beat = rng.wide();
    beat[127:124] = 4'(KIND_ERROR);
    beat[95:0] = modes;
    return beat;
  endfunction

  function automatic logic [127:0] packet(int packet_type, logic [111:0] payload, int kind = KIND_PACKET);
    logic [127:0] beat;
    beat[127:124] = 4'(kind);
    beat[123:120] = 4'(packet_type);
    beat[119:112] = 8'(rng.below(256));
    beat[111:0] = payload;
    return beat;
  endfunction

  function automatic logic [127:0] step_packet(int step);
    logic [111:0] payload;
    payload = 112'(rng.wide());
    payload[3:0] = 4'(step);
    return packet(TYPE_STEP, payload);
  endfunction

  // Give each step packet its own tag, so that its response can be found on the pins
  function automatic logic [127:0] tagged_step_packet();
    logic [127:0] beat;
    beat = step_packet(rng.below(16));
    beat[119:112] = 8'(step_tag);
    step_tag++;
    return beat;
  endfunction

  function automatic logic [127:0] freeze_packet(logic [35:0] mask);
    logic [111:0] payload;
    payload = 112'(rng.wide());
    payload[35:0] = mask;
    return packet(TYPE_FREEZE, payload);
  endfunction

  function automatic logic [127:0] preset_packet(int preset_tap, int preset_i, int preset_q);
    logic [111:0] payload;
    payload = 112'(rng.wide());
    payload[53:48] = 6'(preset_tap);
    payload[47:24] = 24'(preset_q);
    payload[23:0] = 24'(preset_i);
    return packet(TYPE_PRESET, payload);
  endfunction

  function automatic logic [127:0] read_packet(int kind = KIND_PACKET);
    return packet(TYPE_READ, 112'(rng.wide()), kind);
  endfunction

  function automatic logic [127:0] leakage_packet(int shift);
    logic [111:0] payload;
    payload = 112'(rng.wide());
    payload[4:0] = 5'(shift);
    return packet(TYPE_LEAKAGE, payload);
  endfunction

  // Move each preset's tap P to the next slice, so that every slice takes preset values
  function automatic logic [127:0] random_preset_packet();
    preset_slice = (preset_slice + 1) % 4;
    return preset_packet(16 * preset_slice + rng.below(16), rng.below(1 << 24) - (1 << 23), rng.below(1 << 24) - (1 << 23));
  endfunction

  function automatic logic [127:0] random_packet();
    case (rng.below(5))
      0: return step_packet(rng.below(16));
      1: return freeze_packet(36'(rng.wide()));
      2: return random_preset_packet();
      3: return packet(rng.below(16), 112'(rng.wide()));
      default: return packet(rng.below(16), 112'(rng.wide()), 4 + rng.below(12));
    endcase
  endfunction

  function automatic void stage_snapshot();
    staged.delete();
    repeat (SAMPLE_BEATS) staged.push_back(sample_beat());
    repeat (LANES) staged.push_back(error_beat());
  endfunction

  // Samples and errors near full scale, each of a random sign
  function automatic void stage_large_snapshot();
    logic [127:0] beat;
    staged.delete();
    repeat (SAMPLE_BEATS) begin
      beat = sample_beat();
      for (int h = 0; h < 12; h++) beat[6 * h +: 6] = rng.below(2) == 0 ? 6'(31 - rng.below(4)) : 6'(-32 + rng.below(4));
      staged.push_back(beat);
    end
    repeat (LANES) begin
      beat = error_beat();
      for (int h = 0; h < 12; h++) beat[8 * h +: 8] = rng.below(2) == 0 ? 8'(120 - rng.below(8)) : 8'(-128 + rng.below(8));
      staged.push_back(beat);
    end
  endfunction

  function automatic void push_staged();
    foreach (staged[b]) push(staged[b]);
  endfunction

  function automatic void push_snapshot();
    stage_snapshot();
    push_staged();
  endfunction

  // Tests

  task automatic test_workload();
    int count;
    reset_block(4);
    push(step_packet(0));
    for (int s = 0; s < 16; s++) push_snapshot();
    wait_quiet();
    progress("16 back-to-back snapshots");
    count = first_writes.size();
    if (count < 13) begin
      fail($sformatf("only %0d update slots seen", count));
    end else if ((first_writes[count - 1] - first_writes[0]) % (count - 1) == 0) begin
      $display("FIGURE snapshot_interval_cycles %0d", (first_writes[count - 1] - first_writes[0]) / (count - 1));
    end else begin
      $display("FIGURE snapshot_interval_cycles %0.3f", real'(first_writes[count - 1] - first_writes[0]) / real'(count - 1));
    end
    if (count >= 2 && first_writes[count - 1] - first_writes[0] != longint'(SLOT_CYCLES) * (count - 1))
      fail("snapshots did not follow every 96 cycles");
  endtask

  task automatic test_packets();
    int steps[3] = '{0, 15, 3};
    reset_block(4);
    foreach (steps[s]) begin
      push(step_packet(steps[s]));
      push_snapshot();
    end
    wait_quiet();
    progress("step shifts 0, 15 and 3");

    push(freeze_packet(36'(rng.wide())));
    push_snapshot();
    push(freeze_packet('1));
    push_snapshot();
    push(random_preset_packet());
    push_snapshot();
    wait_quiet();
    progress("freeze masks and a preset of frozen filters");

    push(freeze_packet('0));
    push(step_packet(7));
    push(packet(TYPE_LEAKAGE, 112'd12));
    push(packet(TYPE_LEAKAGE, 112'd0));
    push(packet(0, 112'(rng.wide())));
    for (int t = 5; t < 16; t++) push(packet(t, 112'(rng.wide())));
    push(packet(TYPE_STEP, 112'(rng.wide()), 0));
    for (int k = 4; k < 16; k++) push(packet(rng.below(16), 112'(rng.wide()), k));
    push_snapshot();
    wait_quiet();
    progress("leakage, unknown types and unknown beat kinds");

    push(random_preset_packet());
    push(random_preset_packet());
    stage_snapshot();
    staged.insert(20, step_packet(11));
    staged.insert(40, freeze_packet(36'(rng.wide())));
    push_staged();
    push_snapshot();
    wait_quiet();
    progress("two presets in a row and packets inside a snapshot");

    // leakage shifts, answered as unknown in the base revision
    push(step_packet(2));
    push(packet(TYPE_LEAKAGE, 112'd10));
    push_snapshot();
    push(packet(TYPE_LEAKAGE, 112'd17));
    push_snapshot();
    push(packet(TYPE_LEAKAGE, 112'd9));
    push(packet(TYPE_LEAKAGE, 112'd18));
    push(packet(TYPE_LEAKAGE, 112'd31 | (112'(rng.wide()) << 5)));
    push_snapshot();
    push(packet(TYPE_LEAKAGE, 112'd13));
    push(freeze_packet(36'(rng.wide())));
    push_snapshot();
    push(packet(TYPE_LEAKAGE, 112'd0));
    push_snapshot();
    wait_quiet();
    progress("leakage shifts in and out of range");
  endtask

  task automatic test_preset_between();
    longint preset_edge;
    longint last_edge;
    reset_block(4);
    push(step_packet(4));
    for (int s = 0; s < 8; s++) begin
      stage_snapshot();
      if (s == 2 || s == 6) staged.insert(rng.below(SNAPSHOT_BEATS - 1) + 1, random_preset_packet());
      if (s == 4) begin
        staged.insert(30, random_preset_packet());
        staged.insert(31, random_preset_packet());
      end
      if (s == 7) staged.insert(SNAPSHOT_BEATS - 1, random_preset_packet());
      push_staged();
    end
    wait_quiet();
    progress("presets between back-to-back snapshots");

    stage_snapshot();
    for (int b = 0; b < SNAPSHOT_BEATS - 1; b++) push(staged[b]);
    push_idle(150);
    push(random_preset_packet(), 1);
    push(staged[SNAPSHOT_BEATS - 1], 2);
    wait_quiet();
    preset_edge = marked[1];
    last_edge = marked[2];
    $display("test %s: preset accepted at edge %0d, last beat offered from %0d and accepted at %0d",
             test_name, preset_edge, preset_edge + 1, last_edge);
    if (last_edge != preset_edge + 2 + SLOT_CYCLES)
      fail($sformatf("last beat accepted %0d edges after the preset packet, expected %0d", last_edge - preset_edge, 2 + SLOT_CYCLES));
    progress("preset one cycle before a last beat");
  endtask

  task automatic test_packet_edges();
    reset_block(4);
    wait_quiet();
    for (int gap = 0; gap < 4; gap++) begin
      stage_snapshot();
      for (int b = 0; b < SNAPSHOT_BEATS - 1; b++) push(staged[b]);
      push(step_packet(rng.below(16)));
      if (gap > 0) push_idle(gap);
      push(staged[SNAPSHOT_BEATS - 1]);
      if (gap > 0) push_idle(gap);
      push(random_packet());
      push(step_packet(rng.below(16)));
      wait_quiet();
    end
    progress("packets just before and just after a last beat");

    for (int s = 0; s < 6; s++) begin
      stage_snapshot();
      staged.insert(SNAPSHOT_BEATS - 1, random_packet());
      if (s % 2 == 0) staged.insert(SAMPLE_BEATS, random_packet());
      if (s % 3 == 0) staged.insert(SAMPLE_BEATS + 2, random_packet());
      push_staged();
      if (s % 2 == 1) push(random_packet());
    end
    wait_quiet();
    progress("packets around last beats of back-to-back snapshots");

    for (int s = 0; s < 3; s++) begin
      push_snapshot();
      push(freeze_packet(36'(rng.wide())));
      push(random_preset_packet());
      push(step_packet(rng.below(16)));
    end
    push_snapshot();
    wait_quiet();
    progress("settings and presets right after last beats");
  endtask

  task automatic test_reset_idle();
    reset_block(4);
    push(step_packet(13));
    push(freeze_packet(36'(rng.wide()) | 36'h1));
    push_snapshot();
    push(preset_packet(5, -12345, 777777));
    push_snapshot();
    wait_quiet();
    progress("every setting changed");
    cycles(10);
    reset_block(6);
    progress("idle reset");
    push_snapshot();
    push_snapshot();
    wait_quiet();
    progress("defaults checked: step 8, nothing frozen, preset at tap 32");

    // reset again in the cycles just after rst_n rises
    for (int gap = 0; gap < 5; gap++) begin
      reset_request = 2;
      @(observed);
      while (reset_left > 0) @(observed);
      cycles(gap);
      reset_block(1 + gap % 2);
      push_snapshot();
      wait_quiet();
    end
    progress("resets that follow one another");
    if (model.order_errors != 0) fail("a snapshot after a reset was cut");
  endtask

  task automatic test_reset_snapshot();
    int order_errors;
    reset_block(4);
    push(step_packet(5));
    wait_quiet();
    stage_snapshot();
    for (int b = 0; b < SNAPSHOT_BEATS; b++) push(staged[b], b == 30 ? 3 : 0);
    wait_mark(3);
    order_errors = model.order_errors;
    reset_block(3);
    progress("reset in mid-snapshot");
    push_snapshot();
    wait_quiet();
    if (model.order_errors - order_errors != 1)
      fail($sformatf("the cut snapshot drew %0d order errors, expected 1", model.order_errors - order_errors));
    progress("rest of the cut snapshot and a good one");

    offer_in_reset = 0;
    stage_snapshot();
    for (int b = 0; b < SNAPSHOT_BEATS; b++) push(staged[b], b == 50 ? 4 : 0);
    wait_mark(4);
    reset_block(2);
    push_snapshot();
    wait_quiet();
    progress("reset in mid-snapshot, beats held off during reset");
  endtask

  task automatic test_reset_update();
    reset_block(4);
    push_snapshot();
    while (!model.update_started) @(observed);
    cycles(LATENCY + 40);
    offer_in_reset = 0;
    stage_snapshot();
    foreach (staged[b]) push(staged[b], b == 0 ? 5 : 0);
    reset_block(4);
    progress("reset in mid-update");
    wait_mark(5);
    $display("test %s: beat offered from edge %0d accepted at edge %0d", test_name, last_reset_rise, marked[5]);
    if (marked[5] != last_reset_rise + 4) fail("the first beat after reset was not accepted at edge j + 4");
    wait_quiet();
    progress("snapshot after the reset");

    push_snapshot();
    while (!model.update_started) @(observed);
    push(step_packet(2));
    push(freeze_packet('1));
    push(random_preset_packet());
    cycles(LATENCY + 30);
    push_snapshot();
    reset_block(1);
    wait_quiet();
    progress("one-cycle reset in mid-update with three responses owed");
    push_snapshot();
    wait_quiet();
    progress("snapshot after the one-cycle reset");
  endtask

  task automatic test_reset_preset();
    reset_block(4);
    wait_quiet();
    push(random_preset_packet());
    while (!model.preset_started) @(observed);
    cycles(LATENCY + 50);
    reset_block(3);
    progress("reset in mid-preset");
    push_snapshot();
    wait_quiet();

    cycles(5);
    reset_block(3);
    cycles(LATENCY + 60);
    reset_block(2);
    progress("reset in the default preset");
    push_snapshot();
    wait_quiet();
    progress("snapshot after the resets");
  endtask

  task automatic test_malformed();
    int order_errors;
    reset_block(4);
    order_errors = model.order_errors;

    // too many samples
    repeat (SAMPLE_BEATS + 1) push(sample_beat());
    repeat (LANES) push(error_beat());
    push_snapshot();
    // too few samples
    repeat (SAMPLE_BEATS - 7) push(sample_beat());
    repeat (LANES) push(error_beat());
    push_snapshot();
    // stray error beats
    repeat (3) push(error_beat());
    push_snapshot();
    // cut short, then a good snapshot at once
    repeat (SAMPLE_BEATS) push(sample_beat());
    repeat (LANES - 2) push(error_beat());
    push_snapshot();
    // one error beat too many
    push_snapshot();
    push(error_beat());
    push_snapshot();
    wait_quiet();
    progress("too many and too few beats");
    if (model.order_errors - order_errors != 5)
      fail($sformatf("%0d order errors, expected 5", model.order_errors - order_errors));

    // too many samples with no error beat swallow the next snapshot
    repeat (SAMPLE_BEATS + 3) push(sample_beat());
    push_snapshot();
    push_snapshot();
    // packets and unknown beats inside a snapshot do not touch its framing
    stage_snapshot();
    staged.insert(10, packet(9, 112'(rng.wide()), 7));
    staged.insert(SAMPLE_BEATS + 1, packet(TYPE_STEP, 112'(rng.wide()), 0));
    push_staged();
    // an error beat as the very first beat after a completed snapshot
    push(error_beat());
    push(error_beat());
    push_snapshot();
    wait_quiet();
    progress("resynchronisation after order errors");
  endtask

  task automatic test_backpressure();
    reset_block(4);
    gap_percent = 30;
    for (int s = 0; s < 4; s++) begin
      stage_snapshot();
      for (int b = 0; b < SNAPSHOT_BEATS; b++) begin
        if (rng.below(100) < 8) push(random_packet());
        if (b == 20 && s % 2 == 1) repeat (6) push(packet(TYPE_STEP, 112'(rng.below(16))));
        push(staged[b]);
      end
    end
    wait_quiet();
    progress("gaps in w_valid and packets between beats");

    gap_percent = 0;
    push_snapshot();
    repeat (8) push(random_packet());
    push_snapshot();
    repeat (5) push(packet(rng.below(16), 112'(rng.wide())));
    push(random_preset_packet());
    push(random_preset_packet());
    repeat (4) push(step_packet(rng.below(16)));
    push_snapshot();
    wait_quiet();
    progress("bursts of packets during slots");
    $display("test %s: w_ready held low with four responses owed at %0d edges", test_name, model.full_queue_edges);
    if (model.full_queue_edges == 0) fail("the response queue never filled");
  endtask

  // Mix every kind of traffic, with resets at random places
  task automatic test_random();
    int choice;
    reset_block(1 + rng.below(4));
    while (edge_number < 4000) begin
      gap_percent = rng.below(3) == 0 ? rng.below(40) : 0;
      choice = rng.below(100);
      if (choice < 55) begin
        stage_snapshot();
        repeat (rng.below(3)) staged.insert(rng.below(SNAPSHOT_BEATS), random_packet());
        push_staged();
      end else if (choice < 63) begin
        repeat (rng.below(SNAPSHOT_BEATS + 2)) push(rng.below(4) == 0 ? error_beat() : sample_beat());
      end else if (choice < 78) begin
        repeat (1 + rng.below(6)) push(random_packet());
      end else if (choice < 88) begin
        push_idle(1 + rng.below(120));
      end else if (choice < 94) begin
        wait_sent();
        cycles(rng.below(200));
        reset_block(1 + rng.below(4));
      end else begin
        stage_snapshot();
        foreach (staged[b]) push(staged[b], b == 40 ? 6 : 0);
        marked.delete(6);
        wait_mark(6);
        reset_block(1 + rng.below(3));
      end
      wait_sent();
    end
    gap_percent = 0;
    push_snapshot();
    wait_quiet();
    progress("random traffic");
  endtask

  // Samples of one sign a mode and errors of one sign an output mode
  function automatic void push_extreme_snapshot(bit same_sign_q, bit flip);
    logic [71:0] samples;
    logic [95:0] errors_of;
    int value;
    for (int m = 0; m < 6; m++) begin
      value = ((m % 2 == 0) ^ flip) ? -32 : 31;
      samples[12 * m +: 6] = 6'(value);
      samples[12 * m + 6 +: 6] = same_sign_q ? 6'(value) : 6'(-value - 1);
    end
    for (int o = 0; o < 6; o++) begin
      errors_of[16 * o +: 8] = o < 3 ? 8'sd127 : -8'sd128;
      errors_of[16 * o + 8 +: 8] = o < 3 ? 8'sd124 : -8'sd125;
    end
    repeat (SAMPLE_BEATS) push(sample_beat_of(samples));
    repeat (LANES) push(error_beat_of(errors_of));
  endfunction

  task automatic test_extremes();
    logic [7:0] edge_errors[16] = '{8'sd127, 8'sd124, 8'sd123, 8'sd12, 8'sd11, 8'sd5, 8'sd4, 8'sd3,
                                    -8'sd3, -8'sd4, -8'sd5, -8'sd12, -8'sd13, -8'sd124, -8'sd125, -8'sd128};
    logic [5:0]  edge_samples[4] = '{6'sd31, -6'sd32, -6'sd1, 6'sd0};
    logic [71:0] samples;
    logic [95:0] errors_of;
    reset_block(4);
    push(preset_packet(7, (1 << 23) - 1, -(1 << 23)));
    push(step_packet(0));
    for (int s = 0; s < 10; s++) push_extreme_snapshot(1, 0);
    for (int s = 0; s < 10; s++) push_extreme_snapshot(0, s >= 5);
    wait_quiet();
    progress("step 0 up to saturation");
    $display("test %s: %0d tap sums saturated", test_name, model.saturations);
    if (model.saturations == 0) fail("no tap saturated");

    push(step_packet(15));
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < SAMPLE_BEATS; b++) begin
        for (int m = 0; m < 12; m++) samples[6 * m +: 6] = edge_samples[rng.below(4)];
        push(sample_beat_of(samples));
      end
      for (int k = 0; k < LANES; k++) begin
        for (int h = 0; h < 12; h++) errors_of[8 * h +: 8] = edge_errors[rng.below(16)];
        push(error_beat_of(errors_of));
      end
    end
    wait_quiet();
    progress("step 15 with the largest and smallest values");

    push(preset_packet(63, -(1 << 23), (1 << 23) - 1));
    push(step_packet(0));
    push_extreme_snapshot(1, 1);
    push(preset_packet(0, (1 << 23) - (1 << 15), -(1 << 15) - 1));
    push_extreme_snapshot(0, 0);
    wait_quiet();
    progress("presets at the ends of the range");

    // Set the low 15 bits of each preset value just below or at the rounding point,
    // then move every tap by exactly 1, so that each preset bit shows in the rounding
    push(step_packet(8));
    for (int s = 0; s < 8; s++) begin
      push(preset_packet(16 * (s % 4) + rng.below(16),
                         (rng.below(255) - 128) * 65536 + (s < 4 ? 32767 : 32768),
                         (rng.below(255) - 128) * 65536 + (s < 4 ? 32767 : 32768)));
      push_unit_snapshot(s < 4 ? 8'sd8 : -8'sd8);
    end
    wait_quiet();
    progress("preset values bit by bit");

    // Set each preset value 4 short of or 4 past the rounding point, then move every tap by 4 at
    // step 6, so that bit 2 of each shifted gradient decides the rounding
    push(step_packet(6));
    for (int s = 0; s < 8; s++) begin
      push(preset_packet(16 * (s % 4) + rng.below(16),
                         (rng.below(255) - 128) * 65536 + (s < 4 ? 32764 : 32772),
                         (rng.below(255) - 128) * 65536 + (s < 4 ? 32764 : 32772)));
      push_unit_snapshot(s < 4 ? 8'sd8 : -8'sd8);
    end
    wait_quiet();
    progress("steps of 4 across the rounding point at step 6");
  endtask

  // Every sample 1 + 0j and one error lane of e + ej, which moves every tap by the sign of e at step 8
  function automatic void push_unit_snapshot(logic [7:0] error);
    logic [71:0] samples;
    logic [95:0] errors_of;
    for (int m = 0; m < 6; m++) samples[12 * m +: 12] = 12'd1;
    for (int o = 0; o < 6; o++) errors_of[16 * o +: 16] = {error, error};
    repeat (SAMPLE_BEATS) push(sample_beat_of(samples));
    push(error_beat_of(errors_of));
    repeat (LANES - 1) push(error_beat_of('0));
  endfunction

  // Settings reads, which the base and final revisions answer as unknown

  // Read the settings after each kind of setting packet, with four responses owed and inside a snapshot
  task automatic test_read_settings();
    int          step = DEFAULT_STEP;
    logic [35:0] freeze = '0;
    int          leak = 0;
    int          full_edges;
    int          shifts[9] = '{10, 11, 12, 13, 14, 15, 16, 17, 0};
    int          refused[5] = '{1, 9, 18, 24, 31};
    logic [35:0] masks[6] = '{36'h5_5555_5555, 36'hA_AAAA_AAAA, '1, 36'(rng.wide()), 36'(rng.wide()), '0};
    reset_block(4);

    // queue reads and setting packets behind the default preset
    full_edges = model.full_queue_edges;
    step = 3;
    freeze = 36'(rng.wide());
    leak = 12;
    push(read_packet());
    push(step_packet(step));
    push(read_packet());
    push(freeze_packet(freeze));
    push(read_packet());
    push(leakage_packet(leak));
    push(read_packet());
    wait_quiet();
    expect_read(step, freeze, leak, "reads queued behind the default preset");
    progress("reads queued behind the default preset");
    if (model.full_queue_edges == full_edges) fail("four responses were never owed");

    // one setting packet at a time, each followed by a read
    for (int k = 0; k < 16; k++) begin
      step = (k + 5) % 16;
      push(step_packet(step));
      push(read_packet());
      wait_quiet();
      expect_read(step, freeze, leak, "read after a step packet");
    end
    foreach (masks[m]) begin
      freeze = masks[m];
      push(freeze_packet(freeze));
      push(read_packet());
      wait_quiet();
      expect_read(step, freeze, leak, "read after a freeze packet");
    end
    foreach (shifts[h]) begin
      leak = shifts[h];
      push(leakage_packet(leak));
      push(read_packet());
      wait_quiet();
      expect_read(step, freeze, leak, "read after a leakage packet");
      if (h == 3) begin
        foreach (refused[r]) push(leakage_packet(refused[r]));
        push(read_packet());
        wait_quiet();
        expect_read(step, freeze, leak, "read after refused leakage packets");
      end
    end
    push(random_preset_packet());
    push(read_packet());
    wait_quiet();
    expect_read(step, freeze, leak, "read after a preset");
    progress("a read after every step shift, leakage shift and six freeze masks");

    // type 5 in other beat kinds, and a read with its payload all ones
    push(read_packet(0));
    push(read_packet(4));
    push(read_packet(15));
    push(packet(TYPE_READ, '1));
    wait_quiet();
    expect_read(step, freeze, leak, "read with its payload all ones");
    progress("type 5 of other beat kinds");

    // reads between beats of a snapshot, before its last beat and right after it
    stage_snapshot();
    staged.insert(SNAPSHOT_BEATS - 1, read_packet());
    staged.insert(SAMPLE_BEATS + 1, read_packet());
    staged.insert(SAMPLE_BEATS, freeze_packet(36'(rng.wide())));
    staged.insert(SAMPLE_BEATS, read_packet());
    staged.insert(30, step_packet(rng.below(16)));
    staged.insert(30, read_packet());
    staged.insert(1, read_packet());
    push_staged();
    push(read_packet());
    push(leakage_packet(11));
    push_snapshot();
    wait_quiet();
    progress("reads between beats of a snapshot and right after its last beat");
  endtask

  // Make a setting packet of kind 0 (K), 1 (freeze mask) or 2 (S) with a value other than the one given
  function automatic logic [127:0] setting_packet(int which, longint in_force, output longint value);
    do begin
      case (which)
        0: value = rng.below(16);
        1: value = longint'(36'(rng.wide()));
        default: value = rng.below(9) == 0 ? 0 : 10 + rng.below(8);
      endcase
    end while (value == in_force);
    case (which)
      0: return step_packet(int'(value));
      1: return freeze_packet(36'(value));
      default: return leakage_packet(int'(value));
    endcase
  endfunction

  // Offer setting packets right behind a read, at its cut-off edge and one edge later
  task automatic test_read_cutoff();
    longint       settings[3] = '{DEFAULT_STEP, 0, 0};
    longint       shown[3];
    longint       values[3];
    int           kinds[3];
    logic [127:0] packets[3];
    longint       read_accepted;
    reset_block(4);
    wait_quiet();

    // with the sequencer idle, a read accepted at edge A is on the pins after edge A + 11
    for (int round = 0; round < 6; round++) begin
      foreach (kinds[p]) kinds[p] = round < 3 ? round : (round + p) % 3;
      shown = settings;
      foreach (packets[p]) begin
        packets[p] = setting_packet(kinds[p], shown[kinds[p]], values[p]);
        if (p < 2) shown[kinds[p]] = values[p];
      end
      push(read_packet(), 10);
      push(packets[0], 11);
      push_idle(6);
      push(packets[1], 12);
      push(packets[2], 13);
      wait_quiet();
      read_accepted = marked[10];
      if (read_edge - 1 != read_accepted + LATENCY)
        fail($sformatf("read accepted at edge %0d answered after edge %0d", read_accepted, read_edge - 1));
      if (marked[11] != read_accepted + 1 || marked[12] != read_edge - 4 || marked[13] != read_edge - 3)
        fail($sformatf("setting packets at edges A + %0d, A + %0d and A + %0d, planned at A + 1, A + 8 and A + 9",
                       marked[11] - read_accepted, marked[12] - read_accepted, marked[13] - read_accepted));
      expect_read(int'(shown[0]), 36'(shown[1]), int'(shown[2]), "setting packets around the cut-off edge");

      // the packet past the cut-off edge shows in the next read
      settings = shown;
      settings[kinds[2]] = values[2];
      push(read_packet());
      wait_quiet();
      expect_read(int'(settings[0]), 36'(settings[1]), int'(settings[2]), "read after the packet past the cut-off edge");
    end
    progress("setting packets at A + 1, A + 8 and A + 9 of reads at A");

    // With an update slot running the read waits, and the cut-off edge follows its response
    push_snapshot();
    shown = settings;
    packets[0] = setting_packet(0, settings[0], values[0]);
    packets[1] = setting_packet(2, settings[2], values[1]);
    shown[0] = values[0];
    push(read_packet(), 14);
    push_idle(SLOT_CYCLES + LATENCY - 6);
    push(packets[0], 15);
    push(packets[1], 16);
    wait_quiet();
    if (marked[15] != read_edge - 4 || marked[16] != read_edge - 3)
      fail($sformatf("setting packets %0d and %0d edges before the read's response, planned at 4 and 3",
                     read_edge - marked[15], read_edge - marked[16]));
    expect_read(int'(shown[0]), 36'(shown[1]), int'(shown[2]), "read delayed by an update slot");
    $display("test %s: read accepted at edge %0d behind an update slot, on the pins after edge %0d, step packet at edge %0d shown, leakage packet at edge %0d not",
             test_name, marked[14], read_edge - 1, marked[15], marked[16]);
    progress("cut-off of a read delayed by an update slot");
  endtask

  // Read the settings in the first cycle after a reset ends, and reset while reads are owed
  task automatic test_read_reset();
    int seen_before;
    int dropped = 0;
    int answered = 0;
    reset_block(4);
    push(step_packet(13));
    push(freeze_packet('1));
    push(leakage_packet(14));
    wait_quiet();

    // a read held off during the reset, accepted at edge j + 4
    offer_in_reset = 0;
    push(read_packet(), 20);
    reset_block(3);
    wait_mark(20);
    if (marked[20] != last_reset_rise + 4) fail("the read after the reset was not accepted at edge j + 4");
    wait_quiet();
    expect_read(DEFAULT_STEP, '0, 0, "read in the first cycle after a reset");
    progress("defaults read in the first cycle after a reset");

    // a setting packet in the first cycle after a reset, then a read
    push(step_packet(6), 21);
    push(read_packet());
    reset_block(4);
    wait_mark(21);
    if (marked[21] != last_reset_rise + 4) fail("the step packet after the reset was not accepted at edge j + 4");
    wait_quiet();
    expect_read(6, '0, 0, "read after a step packet in the first cycle after a reset");

    // a read offered through the reset
    offer_in_reset = 1;
    push(freeze_packet(36'(rng.wide())));
    push(read_packet());
    reset_block(2);
    wait_quiet();
    progress("setting packet and read offered as the reset ends");

    // reset 0 to 12 cycles after a read is accepted
    offer_in_reset = 0;
    for (int d = 0; d < 13; d++) begin
      push(step_packet(d));
      push(freeze_packet(36'(rng.wide())));
      push(leakage_packet(10 + d % 8));
      wait_quiet();
      seen_before = reads_seen;
      marked.delete(22);
      push(read_packet(), 22);
      wait_mark(22);
      cycles(d);
      reset_block(1 + d % 3);
      wait_quiet();
      if (reads_seen == seen_before) dropped++;
      else answered++;
      push(read_packet());
      wait_quiet();
      expect_read(DEFAULT_STEP, '0, 0, "read after a reset");
    end
    $display("test %s: resets 0 to 12 cycles after a read: %0d reads dropped, %0d answered", test_name, dropped, answered);
    if (dropped == 0 || answered == 0) fail("the resets did not fall both before and after the reads' answers");

    // four responses owed behind the default preset when the reset comes
    reset_block(3);
    push(step_packet(2));
    repeat (3) push(read_packet());
    for (int c = 0; c < 40 && model.owed.size() < RESPONSE_LIMIT; c++) @(observed);
    if (model.owed.size() < RESPONSE_LIMIT) fail("four responses were never owed before the reset");
    seen_before = reads_seen;
    reset_block(2);
    wait_quiet();
    if (reads_seen != seen_before) fail("a read owed across a reset was answered");
    push(read_packet());
    wait_quiet();
    expect_read(DEFAULT_STEP, '0, 0, "read after a reset with four responses owed");
    progress("resets while reads are owed");
  endtask

  // Offer a read from the reset on, so that it is accepted at edge j + 4, the first that accepts a beat
  // A beat offered before edge k + 2 can still be accepted at k + 1 and is then discarded. The read waits
  // three cycles, one more than that needs, and is held off while rst_n is low.
  task automatic reset_with_read(int low_cycles, int mark, string what);
    bit offered_before;
    offered_before = offer_in_reset;
    offer_in_reset = 0;
    marked.delete(mark);
    push_idle(3);
    push(read_packet(), mark);
    reset_block(low_cycles);
    wait_mark(mark);
    if (marked[mark] != last_reset_rise + 4)
      fail($sformatf("%s: read accepted at edge j + %0d, not j + 4", what, marked[mark] - last_reset_rise));
    wait_quiet();
    expect_count(0, what);
    offer_in_reset = offered_before;
  endtask

  task automatic read_now(int count, string what);
    push(read_packet());
    wait_quiet();
    expect_count(count, what);
  endtask

  // Drop a snapshot by an error beat after too few samples
  function automatic void push_dropped_snapshot();
    repeat (20 + rng.below(30)) push(sample_beat());
    push(error_beat());
  endfunction

  // Count update slots with preset slots and dropped snapshots between
  task automatic test_count_slots();
    int order_errors;
    int slots;
    reset_block(4);
    reset_with_read(3, 30, "read in the first cycle after a reset");
    progress("count 0 after a reset");

    push_snapshot();
    read_now(1, "read after one update slot");
    push(random_preset_packet());
    read_now(1, "read after a preset slot");
    order_errors = model.order_errors;
    push_dropped_snapshot();
    read_now(1, "read after a dropped snapshot");
    if (model.order_errors != order_errors + 1) fail("the dropped snapshot drew no order error");
    push_snapshot();
    read_now(2, "read after two update slots");
    progress("counts 1 and 2 with a preset slot and a dropped snapshot between");

    // carry into bit 5, with some slots back to back
    slots = 2;
    for (int s = 0; s < 31; s++) begin
      push_snapshot();
      slots++;
      if (s % 7 == 3) push(random_preset_packet());
      if (s % 9 == 5) push_dropped_snapshot();
      if (s % 8 == 0) begin
        push(read_packet());
        wait_quiet();
        expect_count(slots, "read between update slots");
      end
    end
    read_now(slots, "read after 33 update slots");
    progress($sformatf("count %0d", slots));

    // other responses carry no count, type 5 of another beat kind and every other type included
    push(read_packet(0));
    push(read_packet(4));
    push(read_packet(15));
    for (int t = 0; t < 16; t++) begin
      if (t != TYPE_READ && t != TYPE_PRESET) push(packet(t, 112'(rng.wide())));
    end
    repeat (20) push(sample_beat());
    push(error_beat());
    read_now(slots, "read after other responses");
    progress("responses of other types and beat kinds with the count at 33");
    reset_with_read(2, 31, "read in the first cycle after a reset behind 33 slots");
  endtask

  // A read whose response leaves one cycle before a slot's first write, the nearest a response can, and one
  // right behind a slot's last write
  task automatic test_count_edges();
    reset_block(4);
    wait_quiet();
    push_snapshot();
    read_now(1, "read after one update slot");

    for (int round = 0; round < 3; round++) begin
      stage_snapshot();
      for (int b = 0; b < SNAPSHOT_BEATS - 1; b++) push(staged[b]);
      push(read_packet(), 40);
      push(staged[SNAPSHOT_BEATS - 1], 41);
      wait_quiet();
      if (first_writes[$] != read_edge + 2)
        fail($sformatf("read on the east link at edge %0d, first write at %0d", read_edge, first_writes[$]));
      expect_count(1 + 2 * round, "read just before a slot's first write");

      push_snapshot();
      push(read_packet());
      wait_quiet();
      if (read_edge != last_write_edge + 1)
        fail($sformatf("read on the east link at edge %0d, last write at %0d", read_edge, last_write_edge));
      expect_count(3 + 2 * round, "read right behind a slot's last write");
    end
    $display("test %s: reads one cycle before a first write and right behind a last write, edges checked", test_name);
    progress("reads next to a slot's first and last writes");
  endtask

  // Four reads owed behind a slot's last beat and a fifth held off, all answered after the slot's last write
  task automatic test_count_owed();
    int full_edges;
    int first;
    reset_block(4);
    full_edges = model.full_queue_edges;
    repeat (4) push(read_packet());
    wait_quiet();
    expect_count(0, "four reads behind the default preset");
    for (int round = 1; round <= 2; round++) begin
      push_snapshot();
      first = read_counts.size();
      repeat (5) push(read_packet());
      wait_quiet();
      if (read_counts.size() != first + 5) fail($sformatf("%0d reads answered, expected 5", read_counts.size() - first));
      for (int r = first; r < read_counts.size(); r++) begin
        if (model.count_revision && read_counts[r] != 16'(round))
          fail($sformatf("read %0d of five owed: count %0d, expected %0d", r - first + 1, read_counts[r], round));
      end
    end
    if (model.full_queue_edges == full_edges) fail("four responses were never owed");
    progress("four reads owed and a fifth held off");
  endtask

  // Resets in mid-slot, with reads owed across them
  task automatic test_count_reset();
    int seen_before;
    reset_block(4);
    push_snapshot();
    push_snapshot();
    read_now(2, "read after two update slots");

    push_snapshot();
    while (!model.update_started) @(observed);
    cycles(LATENCY + 40);
    reset_with_read(4, 50, "read after a reset at update write 40");
    push_snapshot();
    read_now(1, "read after the slot that follows a reset");
    progress("reset in mid-slot");

    // a read owed when the reset comes is dropped
    push_snapshot();
    while (!model.update_started) @(observed);
    push(read_packet());
    cycles(LATENCY + 60);
    seen_before = reads_seen;
    reset_with_read(2, 51, "read after a reset with a read owed");
    if (reads_seen != seen_before + 1) fail("a read owed across a reset was answered");
    push_snapshot();
    push_snapshot();
    read_now(2, "read after two slots that follow a reset");
    progress("reset with a read owed in mid-slot");
  endtask

  // One-cycle resets with rst_n low at edge k = W - d, W being the edge that would sample a slot's last write
  // Write 95 is sampled and counted for d of 2 or less, and caught inside the block for d of 3 or more.
  task automatic test_count_last_write();
    longint start_edge;
    longint last_edge;
    int     sent = 0;
    reset_block(4);
    for (int d = 1; d <= 7; d++) begin
      push_snapshot();
      while (!model.update_started) @(observed);
      start_edge = edge_number;
      last_edge = start_edge + LATENCY + SLOT_CYCLES - 1;

      // rst_n is sampled low at the edge after the one that the request follows
      while (edge_number < last_edge - d - 1) @(observed);
      reset_with_read(1, 60 + d, $sformatf("read after a one-cycle reset at k = W - %0d", d));
      if (last_reset_fall != last_edge - d || last_reset_rise != last_reset_fall + 1)
        fail($sformatf("reset from edge %0d to %0d, planned as a one-cycle reset at %0d", last_reset_fall, last_reset_rise,
                       last_edge - d));
      if ((last_write_edge == last_edge) != (d <= 2))
        fail($sformatf("one-cycle reset at k = W - %0d: last write %s", d, d <= 2 ? "not sent" : "sent"));
      if (last_write_edge == last_edge) sent++;
      push_snapshot();
      read_now(1, "read after the slot that follows a one-cycle reset");
    end
    $display("test %s: one-cycle resets at k = W - 1 to W - 7: last write sent %0d times, caught %0d times", test_name, sent, 7 - sent);
    progress("one-cycle resets on a slot's last write");
  endtask

  function automatic void start_link_log();
    accepted_log.delete();
    response_log.delete();
    idle_log.delete();
    link_log = 1;
  endfunction

  function automatic string beat_name(logic [127:0] beat);
    case (int'(beat[127:124]))
      KIND_SAMPLE: return "a sample beat";
      KIND_ERROR: return "an error beat";
      default: return $sformatf("a packet of type %0d with tag %0d", beat[123:120], beat[119:112]);
    endcase
  endfunction

  function automatic bit is_step(logic [127:0] beat);
    return beat[127:124] == 4'(KIND_PACKET) && beat[123:120] == 4'(TYPE_STEP);
  endfunction

  // Reset for low_cycles once the beat marked 70 is accepted, then check the link from the pins
  // The caller queues enough beats to offer one in every cycle from k + 1 to j + 4, and step packets past the reset.
  task automatic offered_reset(int low_cycles, string what);
    longint       k;
    longint       j;
    bit           taken;
    bit           reopened;
    logic [127:0] closing_beat;
    logic [7:0]   later_tags[$];
    int           answered;
    marked.delete(70);
    wait_mark(70);
    reset_block(low_cycles);
    wait_quiet();
    link_log = 0;
    k = last_reset_fall;
    j = last_reset_rise;
    offered_resets++;

    // check the reset's length and the offer in every cycle
    if (j - k != longint'(low_cycles))
      fail($sformatf("%s: reset from edge %0d to %0d, planned for %0d cycles", what, k, j, low_cycles));
    foreach (idle_log[e]) begin
      if (idle_log[e] >= k + 1 && idle_log[e] <= j + 4)
        fail($sformatf("%s: w_valid low at edge k + %0d", what, idle_log[e] - k));
    end

    // find the beats accepted at k + 1 and j + 4, and check that none is accepted from k + 2 to j + 3
    taken = 0;
    reopened = 0;
    foreach (accepted_log[a]) begin
      if (accepted_log[a].at == k + 1) begin
        taken = 1;
        closing_beat = accepted_log[a].data;
      end
      if (accepted_log[a].at == j + 4) reopened = 1;
      if (accepted_log[a].at >= k + 2 && accepted_log[a].at <= j + 3)
        fail($sformatf("%s: %s accepted at edge k + %0d, with the link closed", what, beat_name(accepted_log[a].data),
                       accepted_log[a].at - k));
      if (accepted_log[a].at >= j + 4 && is_step(accepted_log[a].data)) later_tags.push_back(accepted_log[a].data[119:112]);
    end
    if (!reopened) fail($sformatf("%s: no beat accepted at edge j + 4", what));

    // a step packet accepted at k + 1 is dropped unanswered
    if (taken) begin
      taken_at_close++;
      if (is_step(closing_beat)) begin
        steps_dropped++;
        foreach (response_log[r]) begin
          if (response_log[r].at > k + 1 && response_log[r].data[19:16] == 4'(KIND_PACKET) &&
              response_log[r].data[11:8] == 4'(TYPE_STEP) && response_log[r].data[7:0] == closing_beat[119:112])
            fail($sformatf("%s: step packet with tag %0d accepted at edge k + 1 answered at edge %0d", what,
                           closing_beat[119:112], response_log[r].at));
        end
      end
    end

    // every step packet accepted from j + 4 on is answered in order with status 0
    answered = 0;
    foreach (response_log[r]) begin
      if (response_log[r].at <= j + 4 || response_log[r].data[19:16] != 4'(KIND_PACKET) ||
          response_log[r].data[11:8] != 4'(TYPE_STEP))
        continue;
      if (answered >= later_tags.size()) begin
        fail($sformatf("%s: step response with tag %0d at edge %0d, with none owed", what, response_log[r].data[7:0],
                       response_log[r].at));
      end else if (response_log[r].data[7:0] != later_tags[answered] || response_log[r].data[15:12] != STATUS_APPLIED) begin
        fail($sformatf("%s: step response with tag %0d and status %0d, expected tag %0d and status 0", what,
                       response_log[r].data[7:0], response_log[r].data[15:12], later_tags[answered]));
      end
      answered++;
    end
    if (answered != later_tags.size())
      fail($sformatf("%s: %0d step responses after the reset for %0d step packets accepted from edge j + 4", what,
                     answered, later_tags.size()));
    steps_answered += answered;
    $display("test %s: %s, reset from edge %0d to %0d, %s at k + 1, %0d step packets answered after it", test_name, what,
             k, j, taken ? beat_name(closing_beat) : "no beat", answered);
  endtask

  // Offer a beat in every cycle across resets of 1, 2, 3 and 5 cycles, at several places in the traffic
  task automatic test_reset_offered();
    int lengths[4] = '{1, 2, 3, 5};
    int cuts[3] = '{28, SAMPLE_BEATS - 3, SNAPSHOT_BEATS - 3};
    reset_block(4);
    wait_quiet();
    offer_in_reset = 1;
    gap_percent = 0;
    foreach (lengths[l]) begin
      // step packets on an idle block
      start_link_log();
      for (int p = 0; p < 40; p++) push(tagged_step_packet(), p == 2 ? 70 : 0);
      offered_reset(lengths[l], $sformatf("%0d-cycle reset in step packets", lengths[l]));

      // step packets behind a preset slot, the reset with four responses owed and the link held off
      start_link_log();
      push(random_preset_packet());
      for (int p = 0; p < 40; p++) push(tagged_step_packet(), p == 2 ? 70 : 0);
      offered_reset(lengths[l], $sformatf("%0d-cycle reset with four responses owed", lengths[l]));

      // a snapshot with step packets among its samples, the reset requested as one of the cut beats is accepted
      // The beat accepted at k + 1 is then a step packet, the last sample or the last beat.
      foreach (cuts[c]) begin
        start_link_log();
        stage_snapshot();
        for (int b = 0; b < SNAPSHOT_BEATS; b++) begin
          push(staged[b], b == cuts[c] ? 70 : 0);
          if (b % 12 == 5 && b < SAMPLE_BEATS - 4) push(tagged_step_packet());
        end
        push_snapshot();
        repeat (8) push(tagged_step_packet());
        offered_reset(lengths[l], $sformatf("%0d-cycle reset after snapshot beat %0d", lengths[l], cuts[c]));
      end
    end
    progress("resets with a beat offered in every cycle");
    $display("test %s: %0d resets, %0d beats accepted at edge k + 1 and dropped, %0d of them step packets left unanswered, %0d step packets answered after the resets",
             test_name, offered_resets, taken_at_close, steps_dropped, steps_answered);
    if (steps_dropped == 0) fail("no step packet was accepted at edge k + 1");
  endtask

  // Grow taps of both signs far from zero, then update them under every leakage shift
  task automatic test_leakage();
    int shifts[10] = '{10, 17, 13, 0, 11, 16, 12, 15, 14, 17};
    if (!model.final_revision) begin
      fail("the leakage run needs +final_revision");
      return;
    end
    wait_quiet();
    foreach (model.leak_shown[shift]) begin
      model.leak_terms[shift] = 0;
      model.leak_shown[shift] = 0;
    end
    progress("leakage run starts");

    // Repeat one snapshot at step 0, so that every tap moves by the same step each time
    push(freeze_packet('0));
    push(leakage_packet(0));
    push(step_packet(0));
    push(random_preset_packet());
    stage_large_snapshot();
    repeat (7) push_staged();
    wait_quiet();
    progress("taps grown by seven equal steps");

    // Hold each shift for four back-to-back snapshots with a small step
    // A packet inside the first snapshot of a phase applies to it, because its last beat comes later.
    foreach (shifts[p]) begin
      push(step_packet(4 + rng.below(6)));
      stage_snapshot();
      if (p % 3 == 1) begin
        staged.insert(rng.below(SNAPSHOT_BEATS), leakage_packet(shifts[p]));
      end else begin
        push(leakage_packet(shifts[p]));
      end

      // Refuse a shift of 9 or 18, which leaves 16 in force
      if (p == 5) staged.insert(rng.below(SNAPSHOT_BEATS), leakage_packet(9 + 9 * rng.below(2)));

      // Freeze some filters under shift 15, which must keep their taps
      if (p == 7) push(freeze_packet(36'(rng.wide())));
      if (p == 8) push(freeze_packet('0));

      push_staged();
      repeat (3) push_snapshot();
    end
    wait_quiet();
    progress("shifts 10 to 17 and off, four snapshots each");

    // Every legal shift must have changed some written taps
    for (int shift = 10; shift <= 17; shift++) begin
      $display("test %s: shift %0d: %0d leakage terms, %0d written taps changed by them", test_name, shift,
               model.leak_terms[shift], model.leak_shown[shift]);
      if (model.leak_shown[shift] == 0) fail($sformatf("leakage at shift %0d changed no written tap", shift));
    end
  endtask

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Link and model
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed));
    model = new($test$plusargs("final_revision"), $test$plusargs("readback"), $test$plusargs("count"));
    reset_left = 4;
    @(posedge clk);
    $display("test %s: seed %0d, clock period %0.3f ns, %0d lanes, %s revision", test_name, seed, period_ns, LANES,
             model.count_revision ? "count" : model.readback_revision ? "readback" : model.final_revision ? "final" : "base");
    forever begin
      @(negedge clk);
      observe();
      -> observed;

      // change inputs a quarter period after the edge, clear of the flops
      @(posedge clk);
      #(period_ns / 4.0);
      drive();
    end
  end

  // Test program
  // +test= takes one test or several, separated by commas, which run in turn.
  initial begin
    string tests[$];
    int    start;
    @(observed);
    if (model.readback_revision && !model.final_revision) fail("the readback revision needs +final_revision");
    if (model.count_revision && !model.readback_revision) fail("the count revision needs +readback");
    start = 0;
    for (int c = 0; c <= test_name.len(); c++) begin
      if (c == test_name.len() || test_name[c] == ",") begin
        tests.push_back(test_name.substr(start, c - 1));
        start = c + 1;
      end
    end
    foreach (tests[t]) begin
      case (tests[t])
        "workload": test_workload();
        "packets": test_packets();
        "preset_between": test_preset_between();
        "packet_edges": test_packet_edges();
        "reset_idle": test_reset_idle();
        "reset_snapshot": test_reset_snapshot();
        "reset_update": test_reset_update();
        "reset_preset": test_reset_preset();
        "reset_offered": test_reset_offered();
        "malformed": test_malformed();
        "backpressure": test_backpressure();
        "extremes": test_extremes();
        "random": test_random();
        "read_settings": test_read_settings();
        "read_cutoff": test_read_cutoff();
        "read_reset": test_read_reset();
        "count_slots": test_count_slots();
        "count_edges": test_count_edges();
        "count_owed": test_count_owed();
        "count_reset": test_count_reset();
        "count_last_write": test_count_last_write();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
    end

    // End any test with the leakage run
    if ($test$plusargs("leakage")) test_leakage();
    cycles(20);

    if (model.update_slots > 0) begin
      if (latency_seen < 0) fail("no update write was seen");
      $display("FIGURE latency_cycles %0d", latency_seen);
    end
    $display("test %s: %0d cycles, %0d beats accepted, %0d resets with %0d beats discarded, %0d writes and %0d responses checked, %0d settings reads, %0d order errors, %0d faults",
             test_name, cycles_checked, beats_accepted, resets_checked, model.discarded_beats, writes_checked, responses_checked,
             reads_seen, model.order_errors, errors);
    if (model.count_revision)
      $display("test %s: %0d update slots counted, %0d settings reads with counts from %0d to %0d", test_name,
               model.last_writes, read_counts.size(), read_counts.size() > 0 ? read_counts.min()[0] : 0,
               read_counts.size() > 0 ? read_counts.max()[0] : 0);
    if (errors == 0 && writes_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d faults", test_name, errors);
    end
    $finish;
  end

endmodule
