// Lodos-TU reference model

package lodos_tu_ref_pkg;

  localparam int LANES = lodos_pkg::LANES;
  localparam int SAMPLE_BEATS = 63 + LANES;
  localparam int SNAPSHOT_BEATS = SAMPLE_BEATS + LANES;
  localparam int LATENCY = 11;
  localparam int SLOT_CYCLES = 96;
  localparam int RESPONSE_LIMIT = 4;

  // A settings read shows the settings after edge n when it is sampled at edge n + 4
  localparam int READ_LEAD = 4;

  localparam int KIND_SAMPLE = 1;
  localparam int KIND_ERROR = 2;
  localparam int KIND_PACKET = 3;

  localparam int TYPE_STEP = 1;
  localparam int TYPE_FREEZE = 2;
  localparam int TYPE_PRESET = 3;
  localparam int TYPE_LEAKAGE = 4;
  localparam int TYPE_READ = 5;

  localparam logic [1:0] EAST_UPDATE = 2'd1;
  localparam logic [1:0] EAST_PRESET = 2'd2;
  localparam logic [1:0] EAST_RESPONSE = 2'd3;

  localparam logic [3:0] STATUS_APPLIED = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN = 4'd1;
  localparam logic [3:0] STATUS_RANGE = 4'd2;
  localparam logic [3:0] STATUS_ORDER = 4'd3;

  localparam int DEFAULT_STEP = 8;
  localparam int DEFAULT_PRESET_TAP = 32;
  localparam int DEFAULT_PRESET_I = 1 << 22;
  localparam int DEFAULT_PRESET_Q = 0;

  // Fields of a settings read's response
  localparam int READ_STEP_BIT = 20;
  localparam int READ_FREEZE_BIT = 24;
  localparam int READ_LEAK_BIT = 60;

  // e_data bit of each update count bit in a settings read, count revision
  localparam int COUNT_BIT[16] = '{105, 128, 151, 173, 191, 192, 202, 226, 248, 271, 287, 288, 305, 326, 347, 375};

  function automatic logic [383:0] count_field(logic [15:0] count);
    logic [383:0] data;
    data = '0;
    for (int b = 0; b < 16; b++) data[COUNT_BIT[b]] = count[b];
    return data;
  endfunction

  function automatic logic [15:0] count_of(logic [383:0] data);
    logic [15:0] count;
    for (int b = 0; b < 16; b++) count[b] = data[COUNT_BIT[b]];
    return count;
  endfunction

  typedef struct packed {
    logic         valid;
    logic [1:0]   kind;
    logic [6:0]   index;
    logic [383:0] data;
  } east_t;

  typedef struct {
    longint     accepted_edge;
    logic [7:0] tag;
    logic [3:0] packet_type;
    logic [3:0] status;
    logic [3:0] kind;
    bit         preset;
    bit         read;
    int         preset_tap;
    int         preset_i;
    int         preset_q;
  } response_t;

  // Arithmetic helpers

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int quantize(logic [7:0] error);
    int value;
    value = int'($signed(error));
    return saturate((value + 4) >>> 3, -16, 15);
  endfunction

  function automatic int round_tap(int tap);
    return saturate((tap + (1 << 15)) >>> 16, -128, 127);
  endfunction

  function automatic int sat24(int value);
    return saturate(value, -(1 << 23), (1 << 23) - 1);
  endfunction

  // Deterministic random numbers, the same in every simulator
  class lodos_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next();
      return int'(value % longint'(limit));
    endfunction

    function logic [127:0] wide();
      logic [127:0] value;
      value[63:0] = next();
      value[127:64] = next();
      return value;
    endfunction
  endclass

  class lodos_tu_ref;

    // the final revision adds tap leakage, the readback revision the settings read, and the count
    // revision the update count in its response
    bit final_revision;
    bit readback_revision;
    bit count_revision;

    // update slots whose last write was sampled since the top's registers were last cleared
    logic [15:0] update_count;
    int          last_writes;

    // rst_n sampled at edges n to n - 3
    bit rst_seen[4];
    bit known;
    bit in_reset;

    // settings
    int         step;
    logic [35:0] freeze;
    int         pending_step;
    int         leak;
    int         pending_leak;
    bit         freeze_changed;
    logic [35:0] pending_freeze;

    // taps, [output mode][input mode][tap]
    int tap_i[6][6][64];
    int tap_q[6][6][64];

    // framing
    int nsamp;
    int nerr;
    bit discard;
    bit last_was_error;
    int sample_i[6][SAMPLE_BEATS];
    int sample_q[6][SAMPLE_BEATS];
    int error_i[6][LANES];
    int error_q[6][LANES];

    // sequencer
    response_t owed[$];
    longint    free_at;
    bit        preset_due;
    int        due_tap;
    int        due_i;
    int        due_q;
    bit        ready;

    // east link plan, by sampling edge, and the settings reads in it
    east_t plan[longint];
    bit    read_due[longint];
    bit    count_due[longint];

    // events of the last edge
    bit     last_beat;
    bit     update_started;
    bit     preset_started;
    int     owed_at_edge;

    // counters
    int     update_slots;
    int     preset_slots;
    int     order_errors;
    int     saturations;
    int     full_queue_edges;
    int     discarded_beats;
    string  fault;

    // leakage terms that were not zero, and written taps that they changed, by shift S
    int     leak_terms[18];
    int     leak_shown[18];

    function new(bit with_leakage, bit with_readback = 0, bit with_count = 0);
      final_revision = with_leakage;
      readback_revision = with_readback;
      count_revision = with_count;
      update_count = '0;
      last_writes = 0;
      foreach (rst_seen[d]) rst_seen[d] = 1;
      known = 0;
      in_reset = 0;
      ready = 0;
      fault = "";
      update_slots = 0;
      preset_slots = 0;
      order_errors = 0;
      saturations = 0;
      full_queue_edges = 0;
      discarded_beats = 0;
      foreach (leak_terms[s]) begin
        leak_terms[s] = 0;
        leak_shown[s] = 0;
      end
      clear_state();
    endfunction

    function void clear_state();
      step = DEFAULT_STEP;
      freeze = '0;
      pending_step = -1;
      leak = 0;
      pending_leak = -1;
      freeze_changed = 0;
      pending_freeze = '0;
      nsamp = 0;
      nerr = 0;
      discard = 0;
      last_was_error = 0;
      owed.delete();
      free_at = 0;
      preset_due = 0;
      last_beat = 0;
      update_started = 0;
      preset_started = 0;
      owed_at_edge = 0;
    endfunction

    // Expected east link at edge n; the entry is used up
    // A read sampled at edge n carries the last writes sampled before n, and a last write sampled at n
    // counts from then on.
    function east_t east_at(longint n);
      east_t value;
      value = '0;
      if (plan.exists(n)) begin
        value = plan[n];
        plan.delete(n);
      end
      if (count_due.exists(n)) begin
        count_due.delete(n);
        value.data |= count_field(update_count);
      end
      if (value.valid && value.kind == EAST_UPDATE && value.index == 7'(SLOT_CYCLES - 1)) begin
        update_count++;
        last_writes++;
      end
      return value;
    endfunction

    function bit quiet(longint n);
      return plan.size() == 0 && owed.size() == 0 && !preset_due && free_at <= n && !in_reset;
    endfunction

    function void drop_plan_after(longint n);
      longint later[$];
      foreach (plan[e]) begin
        if (e > n) later.push_back(e);
      end
      foreach (later[k]) plan.delete(later[k]);
      later.delete();
      foreach (read_due[e]) begin
        if (e > n) later.push_back(e);
      end
      foreach (later[k]) read_due.delete(later[k]);
      later.delete();
      foreach (count_due[e]) begin
        if (e > n) later.push_back(e);
      end
      foreach (later[k]) count_due.delete(later[k]);
    endfunction

    function void schedule(longint n, east_t value);
      if (plan.exists(n)) begin
        fault = $sformatf("model: two east items planned for edge %0d", n);
        return;
      end
      plan[n] = value;
    endfunction

    // One rising edge: rst_n and the handshake as sampled there
    function void clock_edge(longint n, bit rst_n, bit accepted, logic [127:0] beat);
      for (int d = 3; d > 0; d--) rst_seen[d] = rst_seen[d - 1];
      rst_seen[0] = rst_n;
      last_beat = 0;
      update_started = 0;
      preset_started = 0;

      // count the beats accepted at edge k + 1
      if (accepted && !rst_seen[1]) discarded_beats++;

      // top registers cleared from k + 2 to j + 2
      if (!rst_seen[2] || !rst_seen[3]) begin
        known = 1;
        in_reset = 1;
        update_count = '0;
        clear_state();
        drop_plan_after(n);
        if (rst_seen[2]) begin
          start_preset(n, DEFAULT_PRESET_TAP, DEFAULT_PRESET_I, DEFAULT_PRESET_Q);
        end
        ready = 0;
        return;
      end
      in_reset = 0;

      if (accepted) take_beat(n, beat);
      owed_at_edge = owed.size();
      if (owed_at_edge >= RESPONSE_LIMIT) full_queue_edges++;
      run_sequencer(n);

      // packets change the settings from the next edge
      if (pending_step >= 0) step = pending_step;
      if (pending_leak >= 0) leak = pending_leak;
      if (freeze_changed) freeze = pending_freeze;
      pending_step = -1;
      pending_leak = -1;
      freeze_changed = 0;
      fill_read(n + READ_LEAD);

      // close the link at edge k + 1, one edge before the reset clears the top's registers
      ready = rst_seen[1] && predict_ready(n);
    endfunction

    // Put the settings in force into the read sampled at edge m
    function void fill_read(longint m);
      if (!read_due.exists(m)) return;
      read_due.delete(m);
      if (!plan.exists(m)) begin
        fault = $sformatf("model: settings read at edge %0d has no response", m);
        return;
      end
      plan[m].data[READ_STEP_BIT +: 4] = 4'(step);
      plan[m].data[READ_FREEZE_BIT +: 36] = freeze;
      plan[m].data[READ_LEAK_BIT +: 5] = 5'(leak);
    endfunction

    function bit predict_ready(longint n);
      if (owed_at_edge >= RESPONSE_LIMIT) return 0;
      if (!discard && nsamp == SAMPLE_BEATS && nerr == LANES - 1) begin
        if (owed_at_edge != 0) return 0;
        if (free_at > n + 1) return 0;
        if (preset_due) return 0;
      end
      return 1;
    endfunction

    function void take_beat(longint n, logic [127:0] beat);
      int kind;
      kind = int'(beat[127:124]);
      if (kind == KIND_SAMPLE || kind == KIND_ERROR) begin
        frame(n, kind == KIND_ERROR, beat);
      end else begin
        take_packet(n, beat);
      end
    endfunction

    function void store_sample(logic [127:0] beat);
      for (int m = 0; m < 6; m++) begin
        sample_i[m][nsamp] = int'($signed(beat[12 * m +: 6]));
        sample_q[m][nsamp] = int'($signed(beat[12 * m + 6 +: 6]));
      end
      nsamp++;
    endfunction

    function void store_error(logic [127:0] beat);
      for (int o = 0; o < 6; o++) begin
        error_i[o][nerr] = quantize(beat[16 * o +: 8]);
        error_q[o][nerr] = quantize(beat[16 * o + 8 +: 8]);
      end
      nerr++;
    endfunction

    function void order_error(longint n);
      response_t r;
      r.accepted_edge = n;
      r.tag = 0;
      r.packet_type = 0;
      r.status = STATUS_ORDER;
      r.kind = 0;
      r.preset = 0;
      r.read = 0;
      owed.push_back(r);
      order_errors++;
    endfunction

    function void frame(longint n, bit is_error, logic [127:0] beat);
      bit after_error;
      after_error = last_was_error;
      last_was_error = is_error;

      if (discard) begin
        if (!is_error && after_error) begin
          discard = 0;
          nsamp = 0;
          nerr = 0;
          store_sample(beat);
        end
        return;
      end

      if (!is_error) begin
        if (nerr > 0) begin
          order_error(n);
          nsamp = 0;
          nerr = 0;
          store_sample(beat);
        end else if (nsamp == SAMPLE_BEATS) begin
          order_error(n);
          discard = 1;
        end else begin
          store_sample(beat);
        end
      end else begin
        if (nsamp < SAMPLE_BEATS) begin
          order_error(n);
          discard = 1;
        end else begin
          store_error(beat);
          if (nerr == LANES) begin
            last_beat = 1;
            nsamp = 0;
            nerr = 0;
          end
        end
      end
    endfunction

    function void take_packet(longint n, logic [127:0] beat);
      response_t r;
      r.accepted_edge = n;
      r.kind = beat[127:124];
      r.packet_type = beat[123:120];
      r.tag = beat[119:112];
      r.status = STATUS_UNKNOWN;
      r.preset = 0;
      r.read = 0;
      if (int'(r.kind) == KIND_PACKET) begin
        case (int'(r.packet_type))
          TYPE_STEP: begin
            r.status = STATUS_APPLIED;
            pending_step = int'(beat[3:0]);
          end
          TYPE_FREEZE: begin
            r.status = STATUS_APPLIED;
            pending_freeze = beat[35:0];
            freeze_changed = 1;
          end
          TYPE_PRESET: begin
            r.status = STATUS_APPLIED;
            r.preset = 1;
            r.preset_tap = int'(beat[53:48]);
            r.preset_q = int'($signed(beat[47:24]));
            r.preset_i = int'($signed(beat[23:0]));
          end
          TYPE_LEAKAGE: begin
            if (!final_revision) begin
              r.status = STATUS_UNKNOWN;
            end else if (beat[4:0] == 0 || (beat[4:0] >= 10 && beat[4:0] <= 17)) begin
              r.status = STATUS_APPLIED;
              pending_leak = int'(beat[4:0]);
            end else begin
              r.status = STATUS_RANGE;
            end
          end
          TYPE_READ: begin
            if (readback_revision) begin
              r.status = STATUS_APPLIED;
              r.read = 1;
            end
          end
          default: r.status = STATUS_UNKNOWN;
        endcase
      end
      owed.push_back(r);
    endfunction

    function void run_sequencer(longint n);
      if (free_at > n) begin
        if (last_beat) fault = $sformatf("model: last beat accepted at edge %0d while a slot runs", n);
        return;
      end
      if (preset_due) begin
        preset_due = 0;
        start_preset(n, due_tap, due_i, due_q);
      end else if (owed.size() > 0 && owed[0].accepted_edge < n) begin
        issue(n, owed.pop_front());
      end else if (last_beat) begin
        start_update(n);
        return;
      end
      if (last_beat) fault = $sformatf("model: last beat accepted at edge %0d with the sequencer taken", n);
    endfunction

    function void issue(longint n, response_t r);
      east_t value;
      value = '0;
      value.valid = 1;
      value.kind = EAST_RESPONSE;
      value.data[7:0] = r.tag;
      value.data[11:8] = r.packet_type;
      value.data[15:12] = r.status;
      value.data[19:16] = r.kind;
      schedule(n + LATENCY, value);
      if (r.read) read_due[n + LATENCY] = 1;
      if (r.read && count_revision) count_due[n + LATENCY] = 1;
      free_at = n + 1;
      if (r.preset) begin
        preset_due = 1;
        due_tap = r.preset_tap;
        due_i = r.preset_i;
        due_q = r.preset_q;
      end
    endfunction

    function void start_preset(longint n, int preset_tap, int preset_i, int preset_q);
      // one flat loop over the 2,304 taps keeps the simulator from unrolling it
      for (int t = 0; t < 36 * 64; t++) begin
        tap_i[t / 384][(t / 64) % 6][t % 64] = 0;
        tap_q[t / 384][(t / 64) % 6][t % 64] = 0;
      end
      for (int o = 0; o < 6; o++) begin
        tap_i[o][o][preset_tap] = preset_i;
        tap_q[o][o][preset_tap] = preset_q;
      end
      plan_writes(n, EAST_PRESET);
      preset_slots++;
      preset_started = 1;
      free_at = n + SLOT_CYCLES;
    endfunction

    function void start_update(longint n);
      int o;
      int i;
      int j;
      int beat_index;
      int gradient_i;
      int gradient_q;
      int sum_i;
      int sum_q;
      int leak_i;
      int leak_q;
      for (int t = 0; t < 36 * 64; t++) begin
        o = t / 384;
        i = (t / 64) % 6;
        j = t % 64;
        if (freeze[6 * o + i]) continue;
        gradient_i = 0;
        gradient_q = 0;
        for (int k = 0; k < LANES; k++) begin
          beat_index = 63 - j + k;
          gradient_i += error_i[o][k] * sample_i[i][beat_index] + error_q[o][k] * sample_q[i][beat_index];
          gradient_q += error_q[o][k] * sample_i[i][beat_index] - error_i[o][k] * sample_q[i][beat_index];
        end
        sum_i = tap_i[o][i][j] + ((gradient_i <<< 8) >>> step);
        sum_q = tap_q[o][i][j] + ((gradient_q <<< 8) >>> step);
        if (leak != 0) begin
          leak_i = tap_i[o][i][j] >>> leak;
          leak_q = tap_q[o][i][j] >>> leak;
          if (leak_i != 0) leak_terms[leak]++;
          if (leak_q != 0) leak_terms[leak]++;
          if (round_tap(sat24(sum_i)) != round_tap(sat24(sum_i - leak_i))) leak_shown[leak]++;
          if (round_tap(sat24(sum_q)) != round_tap(sat24(sum_q - leak_q))) leak_shown[leak]++;
          sum_i -= leak_i;
          sum_q -= leak_q;
        end
        if (sum_i != sat24(sum_i)) saturations++;
        if (sum_q != sat24(sum_q)) saturations++;
        tap_i[o][i][j] = sat24(sum_i);
        tap_q[o][i][j] = sat24(sum_q);
      end
      plan_writes(n, EAST_UPDATE);
      update_slots++;
      update_started = 1;
      free_at = n + SLOT_CYCLES;
    endfunction

    function void plan_writes(longint n, logic [1:0] kind);
      east_t value;
      int i;
      int j;
      logic [7:0] rounded_i;
      logic [7:0] rounded_q;
      for (int c = 0; c < SLOT_CYCLES; c++) begin
        value = '0;
        value.valid = 1;
        value.kind = kind;
        value.index = 7'(c);
        i = c % 6;
        for (int s = 0; s < 4; s++) begin
          j = 16 * s + 15 - c / 6;
          for (int o = 0; o < 6; o++) begin
            rounded_i = 8'(round_tap(tap_i[o][i][j]));
            rounded_q = 8'(round_tap(tap_q[o][i][j]));
            value.data[96 * s + 16 * o +: 16] = {rounded_q, rounded_i};
          end
        end
        schedule(n + LATENCY + c, value);
      end
    endfunction

  endclass

endpackage
