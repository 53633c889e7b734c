// Packet decoder, settings and response queue

module tu_config
  import lodos_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        beat_packet,
  input  logic        beat_order,
  input  logic [15:0] beat_header,
  input  logic [53:0] beat_body,
  input  logic        issue,
  output logic [3:0]  step,
  output logic [35:0] freeze,
  output logic [2:0]  queue_count,
  output logic        head_preset,
  output logic [19:0] head_response,
  output logic [5:0]  head_preset_tap,
  output logic [23:0] head_preset_i,
  output logic [23:0] head_preset_q
);

  localparam int QUEUE_ENTRIES = 4;

  logic [3:0]  beat_kind;
  logic [3:0]  beat_type;
  logic [7:0]  beat_tag;
  logic        configures;
  logic        load_step;
  logic        load_freeze;
  logic        load_preset;
  logic [3:0]  status;
  logic [19:0] response;
  logic        settings_clk;
  logic        push;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [19:0] entry_response [QUEUE_ENTRIES];
  logic        entry_preset [QUEUE_ENTRIES];
  logic [53:0] entry_values [QUEUE_ENTRIES];
  logic [53:0] head_values;

  // Decode the packet in the west input register
  assign beat_kind = beat_header[15:12];
  assign beat_type = beat_header[11:8];
  assign beat_tag = beat_header[7:0];
  assign configures = beat_packet & (beat_kind == KIND_PACKET);
  assign load_step = configures & (beat_type == TYPE_STEP);
  assign load_freeze = configures & (beat_type == TYPE_FREEZE);
  assign load_preset = configures & (beat_type == TYPE_PRESET);

  // Build the response
  always_comb begin
    status = STATUS_UNKNOWN;
    if (load_step | load_freeze | load_preset)
      status = STATUS_OK;
    if (beat_order)
      status = STATUS_ORDER;
    response = {beat_kind, status, beat_type, beat_tag};
    if (beat_order)
      response = {4'd0, STATUS_ORDER, 12'd0};
  end

  // Hold the settings
  clock_gate u_settings_gate (
    .clk(clk),
    .enable(load_step | load_freeze | !reset_n),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!reset_n) begin
      step <= DEFAULT_STEP;
      freeze <= 36'd0;
    end else begin
      if (load_step)
        step <= beat_body[3:0];
      if (load_freeze)
        freeze <= beat_body[35:0];
    end
  end

  // Track the queue pointers
  assign push = beat_packet | beat_order;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, issue};
      queue_count <= queue_count + {2'b00, push} - {2'b00, issue};
    end
  end

  // Store the pushed responses
  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : gen_entry
    logic        entry_clk;
    logic        entry_load;
    logic        preset_stored;
    logic [19:0] response_stored;
    logic [53:0] values_stored;

    assign entry_load = push & (write_pointer == 2'(entry));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load | !reset_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n)
        preset_stored <= 1'b0;
      else
        preset_stored <= load_preset;
      response_stored <= response;
      values_stored <= beat_body;
    end

    assign entry_preset[entry] = preset_stored;
    assign entry_response[entry] = response_stored;
    assign entry_values[entry] = values_stored;
  end

  // Present the oldest response
  assign head_preset = entry_preset[read_pointer];
  assign head_response = entry_response[read_pointer];
  assign head_values = entry_values[read_pointer];
  assign head_preset_tap = head_values[53:48];
  assign head_preset_q = head_values[47:24];
  assign head_preset_i = head_values[23:0];
endmodule
