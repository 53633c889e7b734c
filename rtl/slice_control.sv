// Slice control

module slice_control
  import lodos_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        ctl_start,
  input  logic                        ctl_preset,
  input  logic [3:0]                  ctl_step,
  input  logic [35:0]                 ctl_freeze,
  input  logic [5:0]                  ctl_preset_tap,
  input  logic [TAP_BITS-1:0]         ctl_preset_i,
  input  logic [TAP_BITS-1:0]         ctl_preset_q,
  output logic                        reset,
  output logic                        window_run,
  output logic                        window_slide,
  output logic                        stage4_clock,
  output logic                        stage5_clock,
  output logic                        stage6_clock,
  output logic                        stage7_clock,
  output logic                        stage8_clock,
  output logic [3:0]                  step5,
  output logic                        read_enable,
  output logic [TAP_ADDRESS_BITS-1:0] read_address,
  output logic                        preset7,
  output logic [5:0]                  freeze7,
  output logic [5:0]                  select7,
  output logic [TAP_BITS-1:0]         preset_i7,
  output logic [TAP_BITS-1:0]         preset_q7,
  output logic                        write_enable,
  output logic [TAP_ADDRESS_BITS-1:0] write_address,
  output logic                        valid8,
  output logic                        preset8,
  output logic [CYCLE_BITS-1:0]       cycle8
);

  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(UPDATE_CYCLES - 1);

  logic                        settings_clock;
  logic                        settings_enable;
  logic                        slot_preset;
  logic [3:0]                  slot_step;
  logic [35:0]                 slot_freeze;
  logic [5:0]                  slot_preset_tap;
  logic [TAP_BITS-1:0]         slot_preset_i;
  logic [TAP_BITS-1:0]         slot_preset_q;

  logic                        start3;
  logic                        running3;
  logic                        valid3;
  logic [CYCLE_BITS-1:0]       count;
  logic [2:0]                  mode_count;
  logic [3:0]                  group_count;
  logic [CYCLE_BITS-1:0]       cycle3;
  logic [2:0]                  mode3;
  logic [3:0]                  group3;
  logic                        last3;
  logic [5:0]                  freeze3;
  logic [5:0]                  select3;
  logic                        preset_tap_hit3;

  logic                        valid4;
  logic                        valid5;
  logic                        valid6;
  logic                        valid7;
  logic                        stage4_enable;
  logic                        stage5_enable;
  logic                        stage6_enable;
  logic                        stage7_enable;
  logic                        stage8_enable;

  logic [CYCLE_BITS-1:0]       cycle4;
  logic [CYCLE_BITS-1:0]       cycle5;
  logic [CYCLE_BITS-1:0]       cycle6;
  logic [CYCLE_BITS-1:0]       cycle7;
  logic                        preset4;
  logic                        preset5;
  logic                        preset6;
  logic [5:0]                  freeze4;
  logic [5:0]                  freeze5;
  logic [5:0]                  freeze6;
  logic [5:0]                  select4;
  logic [5:0]                  select5;
  logic [5:0]                  select6;
  logic [3:0]                  step4;
  logic [TAP_ADDRESS_BITS-1:0] address4;
  logic [TAP_ADDRESS_BITS-1:0] address6;
  logic [TAP_ADDRESS_BITS-1:0] address7;

  logic                        preset_value_clock;
  logic                        preset_value_enable;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Hold the settings of the slot
  assign settings_enable = ctl_start | reset;

  clock_gate u_settings_gate (
    .clk(clk),
    .enable(settings_enable),
    .test_enable(scan_en),
    .gated_clk(settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    slot_preset <= ctl_preset;
    slot_step <= ctl_step;
    slot_freeze <= ctl_freeze;
    slot_preset_tap <= ctl_preset_tap;
    slot_preset_i <= ctl_preset_i;
    slot_preset_q <= ctl_preset_q;
  end

  // Count update cycles
  // The counters restart through start3 rather than the pin, so the pin meets only its register.
  always_ff @(posedge clk) begin
    if (reset) begin
      start3 <= 1'b0;
      running3 <= 1'b0;
    end else begin
      start3 <= ctl_start;
      running3 <= valid3 & ~last3;
    end
  end

  assign valid3 = start3 | running3;
  assign cycle3 = start3 ? '0 : count;
  assign mode3 = start3 ? '0 : mode_count;
  assign group3 = start3 ? '0 : group_count;
  assign last3 = cycle3 == LAST_CYCLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      mode_count <= '0;
      group_count <= '0;
    end else if (valid3) begin
      count <= cycle3 + 1'b1;
      if (mode3 == 3'(MODES - 1)) begin
        mode_count <= '0;
        group_count <= group3 + 1'b1;
      end else begin
        mode_count <= mode3 + 1'b1;
        group_count <= group3;
      end
    end
  end

  // Rotate the window during a slot and slide it after mode 5
  assign window_run = valid3 & ~last3;
  assign window_slide = mode3 == 3'(MODES - 1);

  // Pick the freeze bit and the preset tap of each output mode
  // Slice s writes tap j = 16s + 15 - group, and ctl_preset_tap counts from the slice's own first
  // tap (P - 16s modulo 64), so only the slice that owns P sees upper bits of zero.
  assign preset_tap_hit3 = slot_preset_tap == {2'b00, ~group3};

  for (genvar o = 0; o < MODES; o++) begin : g_mode
    logic [MODES-1:0] filter_freeze;

    assign filter_freeze = slot_freeze[MODES*o +: MODES];

    always_comb begin
      case (mode3)
        3'd0: freeze3[o] = filter_freeze[0];
        3'd1: freeze3[o] = filter_freeze[1];
        3'd2: freeze3[o] = filter_freeze[2];
        3'd3: freeze3[o] = filter_freeze[3];
        3'd4: freeze3[o] = filter_freeze[4];
        default: freeze3[o] = filter_freeze[5];
      endcase
    end

    assign select3[o] = preset_tap_hit3 & (mode3 == 3'(o));
  end

  // Run the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      valid7 <= valid6;
      valid8 <= valid7;
      read_enable <= valid4 & ~preset4;
    end
  end

  assign write_enable = valid8;

  // Gate each stage while it holds or receives no slot cycle
  assign stage4_enable = valid3 | valid4 | reset;
  assign stage5_enable = valid4 | valid5 | reset;
  assign stage6_enable = valid5 | valid6 | reset;
  assign stage7_enable = valid6 | valid7 | reset;
  assign stage8_enable = valid7 | valid8 | reset;

  clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage4_enable),
    .test_enable(scan_en),
    .gated_clk(stage4_clock)
  );

  clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage5_enable),
    .test_enable(scan_en),
    .gated_clk(stage5_clock)
  );

  clock_gate u_stage6_gate (
    .clk(clk),
    .enable(stage6_enable),
    .test_enable(scan_en),
    .gated_clk(stage6_clock)
  );

  clock_gate u_stage7_gate (
    .clk(clk),
    .enable(stage7_enable),
    .test_enable(scan_en),
    .gated_clk(stage7_clock)
  );

  clock_gate u_stage8_gate (
    .clk(clk),
    .enable(stage8_enable),
    .test_enable(scan_en),
    .gated_clk(stage8_clock)
  );

  // Carry the cycle and its settings down the pipeline
  always_ff @(posedge stage4_clock) begin
    cycle4 <= cycle3;
    preset4 <= slot_preset;
    freeze4 <= freeze3;
    select4 <= select3;
    step4 <= slot_step;
    address4 <= {mode3, ~group3};
  end

  always_ff @(posedge stage5_clock) begin
    cycle5 <= cycle4;
    preset5 <= preset4;
    freeze5 <= freeze4;
    select5 <= select4;
    step5 <= step4;
    read_address <= address4;
  end

  always_ff @(posedge stage6_clock) begin
    cycle6 <= cycle5;
    preset6 <= preset5;
    freeze6 <= freeze5;
    select6 <= select5;
    address6 <= read_address;
  end

  always_ff @(posedge stage7_clock) begin
    cycle7 <= cycle6;
    preset7 <= preset6;
    freeze7 <= freeze6;
    select7 <= select6;
    address7 <= address6;
  end

  always_ff @(posedge stage8_clock) begin
    cycle8 <= cycle7;
    preset8 <= preset7;
    write_address <= address7;
  end

  // Copy the preset values as cycle 0 enters stage 7
  // The settings register takes the next slot's values while this slot still drains, so the
  // values it needs in stage 8 are held here.
  assign preset_value_enable = (valid6 & (cycle6 == '0)) | reset;

  clock_gate u_preset_value_gate (
    .clk(clk),
    .enable(preset_value_enable),
    .test_enable(scan_en),
    .gated_clk(preset_value_clock)
  );

  always_ff @(posedge preset_value_clock) begin
    preset_i7 <= slot_preset_i;
    preset_q7 <= slot_preset_q;
  end
endmodule
