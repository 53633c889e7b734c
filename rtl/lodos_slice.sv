// Lodos-TU slice

module lodos_slice
  import lodos_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        smp_valid,
  input  logic        smp_preload,
  input  logic [2:0]  smp_lane,
  input  logic [71:0] smp_data,
  input  logic        err_valid,
  input  logic [2:0]  err_lane,
  input  logic [59:0] err_data,
  input  logic        ctl_start,
  input  logic        ctl_preset,
  input  logic [3:0]  ctl_step,
  input  logic [35:0] ctl_freeze,
  input  logic [4:0]  ctl_leak,
  input  logic [5:0]  ctl_preset_tap,
  input  logic [23:0] ctl_preset_i,
  input  logic [23:0] ctl_preset_q,
  output logic        tap_valid,
  output logic [1:0]  tap_kind,
  output logic [6:0]  tap_index,
  output logic [95:0] tap_data
);

  localparam int ERROR_MODE_BITS = 2 * ERROR_BITS;
  localparam int ROUNDED_MODE_BITS = 2 * ROUNDED_BITS;

  logic                        reset;
  logic                        window_run;
  logic                        window_slide;
  logic                        stage4_clock;
  logic                        stage5_clock;
  logic                        stage6_clock;
  logic                        stage7_clock;
  logic                        stage8_clock;
  logic [3:0]                  step5;
  logic                        read_enable;
  logic [TAP_ADDRESS_BITS-1:0] read_address;
  logic                        preset7;
  logic [MODES-1:0]            freeze7;
  logic [MODES-1:0]            select7;
  logic [TAP_BITS-1:0]         preset_i7;
  logic [TAP_BITS-1:0]         preset_q7;
  logic                        write_enable;
  logic [TAP_ADDRESS_BITS-1:0] write_address;
  logic                        valid8;
  logic                        preset8;
  logic [CYCLE_BITS-1:0]       cycle8;
  logic [2*SAMPLE_BITS-1:0]    sample [LANES];
  logic [59:0]                 error [LANES];
  logic [95:0]                 rounded;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  slice_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctl_start(ctl_start),
    .ctl_preset(ctl_preset),
    .ctl_step(ctl_step),
    .ctl_freeze(ctl_freeze),
    .ctl_preset_tap(ctl_preset_tap),
    .ctl_preset_i(ctl_preset_i),
    .ctl_preset_q(ctl_preset_q),
    .reset(reset),
    .window_run(window_run),
    .window_slide(window_slide),
    .stage4_clock(stage4_clock),
    .stage5_clock(stage5_clock),
    .stage6_clock(stage6_clock),
    .stage7_clock(stage7_clock),
    .stage8_clock(stage8_clock),
    .step5(step5),
    .read_enable(read_enable),
    .read_address(read_address),
    .preset7(preset7),
    .freeze7(freeze7),
    .select7(select7),
    .preset_i7(preset_i7),
    .preset_q7(preset_q7),
    .write_enable(write_enable),
    .write_address(write_address),
    .valid8(valid8),
    .preset8(preset8),
    .cycle8(cycle8)
  );

  slice_window u_window (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .smp_valid(smp_valid),
    .smp_preload(smp_preload),
    .smp_lane(smp_lane),
    .smp_data(smp_data),
    .ctl_start(ctl_start),
    .run(window_run),
    .slide(window_slide),
    .sample(sample)
  );

  slice_error_bank u_error_bank (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .err_valid(err_valid),
    .err_lane(err_lane),
    .err_data(err_data),
    .ctl_start(ctl_start),
    .error(error)
  );

  // One correlator and tap memory an output mode
  for (genvar o = 0; o < MODES; o++) begin : g_mode
    logic [ERROR_MODE_BITS-1:0]  mode_error [LANES];
    logic signed [DELTA_BITS-1:0] delta_i;
    logic signed [DELTA_BITS-1:0] delta_q;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign mode_error[k] = error[k][ERROR_MODE_BITS*o +: ERROR_MODE_BITS];
    end

    slice_correlator u_correlator (
      .stage4_clock(stage4_clock),
      .stage5_clock(stage5_clock),
      .stage6_clock(stage6_clock),
      .error(mode_error),
      .sample(sample),
      .step5(step5),
      .delta_i(delta_i),
      .delta_q(delta_q)
    );

    slice_tap_update u_tap_update (
      .clk(clk),
      .stage7_clock(stage7_clock),
      .stage8_clock(stage8_clock),
      .read_enable(read_enable),
      .read_address(read_address),
      .write_enable(write_enable),
      .write_address(write_address),
      .delta_i(delta_i),
      .delta_q(delta_q),
      .preset7(preset7),
      .freeze7(freeze7[o]),
      .select7(select7[o]),
      .preset_i7(preset_i7),
      .preset_q7(preset_q7),
      .rounded(rounded[ROUNDED_MODE_BITS*o +: ROUNDED_MODE_BITS])
    );
  end

  slice_output u_output (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .valid8(valid8),
    .preset8(preset8),
    .cycle8(cycle8),
    .rounded(rounded),
    .tap_valid(tap_valid),
    .tap_kind(tap_kind),
    .tap_index(tap_index),
    .tap_data(tap_data)
  );

endmodule
