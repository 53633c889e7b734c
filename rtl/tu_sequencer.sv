// Slot and response sequencer

module tu_sequencer
  import lodos_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        beat_last,
  input  logic [2:0]  queue_count,
  input  logic        head_preset,
  input  logic [19:0] head_response,
  input  logic [5:0]  head_preset_tap,
  input  logic [23:0] head_preset_i,
  input  logic [23:0] head_preset_q,
  input  logic [3:0]  step,
  input  logic [35:0] freeze,
  output logic        issue,
  output logic        start_slot,
  output logic        start_update,
  output logic        sequencer_clear,
  output logic        ctl_start,
  output logic        ctl_preset,
  output logic [3:0]  ctl_step,
  output logic [35:0] ctl_freeze,
  output logic [4:0]  ctl_leak,
  output logic [SLICES-1:0][5:0] ctl_preset_tap,
  output logic [23:0] ctl_preset_i,
  output logic [23:0] ctl_preset_q,
  output logic        response_valid,
  output logic [19:0] response_data
);

  // A response issued at edge R reaches the east capture register at R + 9
  localparam int RESPONSE_STAGES = 8;
  localparam logic [6:0] SLOT_BUSY = 7'(UPDATE_CYCLES - 1);

  logic [6:0]                 busy_count;
  logic                       preset_due;
  logic                       default_pending;
  logic                       free;
  logic                       take_preset;
  logic                       take_default;
  logic                       take_response;
  logic                       issue_preset;
  logic                       slot_clk;
  logic                       values_clk;
  logic                       delay_clk;
  logic [RESPONSE_STAGES-1:0] delay_valid;
  logic [19:0]                delay_data [RESPONSE_STAGES];

  // Pick the first thing that applies
  // Leave the reset out of the choice, since every register it feeds is cleared by it
  assign free = busy_count == 7'd0;
  assign take_preset = free & preset_due;
  assign take_default = free & !preset_due & default_pending;
  assign take_response = free & !preset_due & !default_pending & (queue_count != 3'd0);
  assign start_update = free & !preset_due & !default_pending & (queue_count == 3'd0) & beat_last;
  assign start_slot = take_preset | take_default | start_update;
  assign issue = take_response;
  assign issue_preset = take_response & head_preset;

  // Tell the ingress whether the sequencer is free one edge later with no preset due
  assign sequencer_clear = !start_slot & (busy_count <= 7'd2) & !issue_preset & !(default_pending & !take_default);

  // Count the busy edges of a slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_count <= 7'd0;
      preset_due <= 1'b0;
      default_pending <= 1'b1;
      ctl_start <= 1'b0;
    end else begin
      if (start_slot)
        busy_count <= SLOT_BUSY;
      else if (busy_count != 7'd0)
        busy_count <= busy_count - 7'd1;
      preset_due <= issue_preset;
      if (take_default)
        default_pending <= 1'b0;
      ctl_start <= start_slot;
    end
  end

  // Load the slot controls at a slot start
  clock_gate u_slot_gate (
    .clk(clk),
    .enable(start_slot | !reset_n),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!reset_n) begin
      ctl_preset <= 1'b0;
      ctl_step <= DEFAULT_STEP;
      ctl_freeze <= 36'd0;
    end else begin
      ctl_preset <= !start_update;
      ctl_step <= step;
      ctl_freeze <= freeze;
    end
  end

  assign ctl_leak = 5'd0;

  // Load the preset values with the response that owes them
  clock_gate u_values_gate (
    .clk(clk),
    .enable(issue_preset | take_default | !reset_n),
    .test_enable(scan_en),
    .gated_clk(values_clk)
  );

  // Send each slice the preset tap relative to its first tap, (P - 16s) mod 64
  always_ff @(posedge values_clk) begin
    if (!reset_n | take_default) begin
      for (int slice = 0; slice < SLICES; slice++)
        ctl_preset_tap[slice] <= DEFAULT_PRESET_TAP - 6'(16 * slice);
      ctl_preset_i <= DEFAULT_PRESET_I;
      ctl_preset_q <= DEFAULT_PRESET_Q;
    end else begin
      for (int slice = 0; slice < SLICES; slice++)
        ctl_preset_tap[slice] <= head_preset_tap - 6'(16 * slice);
      ctl_preset_i <= head_preset_i;
      ctl_preset_q <= head_preset_q;
    end
  end

  // Delay each response to its east cycle
  always_ff @(posedge clk) begin
    if (!reset_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[RESPONSE_STAGES-2:0], issue};
  end

  clock_gate u_delay_gate (
    .clk(clk),
    .enable(issue | (|delay_valid[RESPONSE_STAGES-2:0]) | !reset_n),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data[0] <= head_response;
    for (int stage = 1; stage < RESPONSE_STAGES; stage++)
      delay_data[stage] <= delay_data[stage-1];
  end

  assign response_valid = delay_valid[RESPONSE_STAGES-1];
  assign response_data = delay_data[RESPONSE_STAGES-1];
endmodule
