// Lodos-TU top level

module lodos_tu
  import lodos_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [127:0] w_data,
  output logic         e_valid,
  output logic [1:0]   e_kind,
  output logic [6:0]   e_index,
  output logic [383:0] e_data
);

  logic                    rst_n_sampled;
  logic                    reset_n;
  logic                    beat_sample;
  logic [6:0]              beat_row;
  logic                    beat_error;
  logic [2:0]              beat_lane;
  logic                    beat_last;
  logic                    beat_packet;
  logic                    beat_order;
  logic [15:0]             beat_header;
  logic [95:0]             beat_body;
  logic [3:0]              step;
  logic [35:0]             freeze;
  logic [2:0]              queue_count;
  logic                    head_preset;
  logic [19:0]             head_response;
  logic [5:0]              head_preset_tap;
  logic [23:0]             head_preset_i;
  logic [23:0]             head_preset_q;
  logic                    issue;
  logic                    start_slot;
  logic                    start_update;
  logic                    sequencer_clear;
  logic                    response_valid;
  logic [19:0]             response_data;
  logic                    window_read;
  logic [6:0]              window_row;
  logic                    preload_read;
  logic [6:0]              preload_row;
  logic [71:0]             window_data;
  logic [71:0]             preload_data;
  logic [SLICES-1:0]       smp_valid;
  logic [SLICES-1:0]       smp_preload;
  logic [SLICES-1:0][2:0]  smp_lane;
  logic [SLICES-1:0][71:0] smp_data;
  logic                    err_valid;
  logic [2:0]              err_lane;
  logic [59:0]             err_data;
  logic                    ctl_start;
  logic                    ctl_preset;
  logic [3:0]              ctl_step;
  logic [35:0]             ctl_freeze;
  logic [4:0]              ctl_leak;
  logic [SLICES-1:0][5:0]  ctl_preset_tap;
  logic [23:0]             ctl_preset_i;
  logic [23:0]             ctl_preset_q;
  logic [SLICES-1:0]       tap_valid;
  logic [SLICES-1:0][1:0]  tap_kind;
  logic [SLICES-1:0][6:0]  tap_index;
  logic [SLICES-1:0][95:0] tap_data;

  // Top scan chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;

  tu_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sampled(rst_n_sampled),
    .reset_n(reset_n)
  );

  tu_ingress u_ingress (
    .clk(clk),
    .rst_n_sampled(rst_n_sampled),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .w_valid(w_valid),
    .w_data(w_data),
    .w_ready(w_ready),
    .queue_count(queue_count),
    .issue(issue),
    .sequencer_clear(sequencer_clear),
    .beat_sample(beat_sample),
    .beat_row(beat_row),
    .beat_error(beat_error),
    .beat_lane(beat_lane),
    .beat_last(beat_last),
    .beat_packet(beat_packet),
    .beat_order(beat_order),
    .beat_header(beat_header),
    .beat_body(beat_body)
  );

  tu_config u_config (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beat_packet(beat_packet),
    .beat_order(beat_order),
    .beat_header(beat_header),
    .beat_body(beat_body[53:0]),
    .issue(issue),
    .step(step),
    .freeze(freeze),
    .queue_count(queue_count),
    .head_preset(head_preset),
    .head_response(head_response),
    .head_preset_tap(head_preset_tap),
    .head_preset_i(head_preset_i),
    .head_preset_q(head_preset_q)
  );

  tu_quantizer u_quantizer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beat_error(beat_error),
    .beat_lane(beat_lane),
    .beat_body(beat_body),
    .err_valid(err_valid),
    .err_lane(err_lane),
    .err_data(err_data)
  );

  tu_sequencer u_sequencer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beat_last(beat_last),
    .queue_count(queue_count),
    .head_preset(head_preset),
    .head_response(head_response),
    .head_preset_tap(head_preset_tap),
    .head_preset_i(head_preset_i),
    .head_preset_q(head_preset_q),
    .step(step),
    .freeze(freeze),
    .issue(issue),
    .start_slot(start_slot),
    .start_update(start_update),
    .sequencer_clear(sequencer_clear),
    .ctl_start(ctl_start),
    .ctl_preset(ctl_preset),
    .ctl_step(ctl_step),
    .ctl_freeze(ctl_freeze),
    .ctl_leak(ctl_leak),
    .ctl_preset_tap(ctl_preset_tap),
    .ctl_preset_i(ctl_preset_i),
    .ctl_preset_q(ctl_preset_q),
    .response_valid(response_valid),
    .response_data(response_data)
  );

  tu_snapshot_buffer u_snapshot_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .start_update(start_update),
    .write_enable(beat_sample),
    .write_row(beat_row),
    .write_data(beat_body[71:0]),
    .window_read(window_read),
    .window_row(window_row),
    .preload_read(preload_read),
    .preload_row(preload_row),
    .window_data(window_data),
    .preload_data(preload_data)
  );

  tu_streamer u_streamer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start_slot(start_slot),
    .start_update(start_update),
    .beat_sample(beat_sample),
    .beat_row(beat_row),
    .window_read(window_read),
    .window_row(window_row),
    .preload_read(preload_read),
    .preload_row(preload_row),
    .window_data(window_data),
    .preload_data(preload_data),
    .smp_valid(smp_valid),
    .smp_preload(smp_preload),
    .smp_lane(smp_lane),
    .smp_data(smp_data)
  );

  // Slices, north to south
  lodos_slice u_slice0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .smp_valid(smp_valid[0]),
    .smp_preload(smp_preload[0]),
    .smp_lane(smp_lane[0]),
    .smp_data(smp_data[0]),
    .err_valid(err_valid),
    .err_lane(err_lane),
    .err_data(err_data),
    .ctl_start(ctl_start),
    .ctl_preset(ctl_preset),
    .ctl_step(ctl_step),
    .ctl_freeze(ctl_freeze),
    .ctl_leak(ctl_leak),
    .ctl_preset_tap(ctl_preset_tap[0]),
    .ctl_preset_i(ctl_preset_i),
    .ctl_preset_q(ctl_preset_q),
    .tap_valid(tap_valid[0]),
    .tap_kind(tap_kind[0]),
    .tap_index(tap_index[0]),
    .tap_data(tap_data[0])
  );

  lodos_slice u_slice1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .smp_valid(smp_valid[1]),
    .smp_preload(smp_preload[1]),
    .smp_lane(smp_lane[1]),
    .smp_data(smp_data[1]),
    .err_valid(err_valid),
    .err_lane(err_lane),
    .err_data(err_data),
    .ctl_start(ctl_start),
    .ctl_preset(ctl_preset),
    .ctl_step(ctl_step),
    .ctl_freeze(ctl_freeze),
    .ctl_leak(ctl_leak),
    .ctl_preset_tap(ctl_preset_tap[1]),
    .ctl_preset_i(ctl_preset_i),
    .ctl_preset_q(ctl_preset_q),
    .tap_valid(tap_valid[1]),
    .tap_kind(tap_kind[1]),
    .tap_index(tap_index[1]),
    .tap_data(tap_data[1])
  );

  lodos_slice u_slice2 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .smp_valid(smp_valid[2]),
    .smp_preload(smp_preload[2]),
    .smp_lane(smp_lane[2]),
    .smp_data(smp_data[2]),
    .err_valid(err_valid),
    .err_lane(err_lane),
    .err_data(err_data),
    .ctl_start(ctl_start),
    .ctl_preset(ctl_preset),
    .ctl_step(ctl_step),
    .ctl_freeze(ctl_freeze),
    .ctl_leak(ctl_leak),
    .ctl_preset_tap(ctl_preset_tap[2]),
    .ctl_preset_i(ctl_preset_i),
    .ctl_preset_q(ctl_preset_q),
    .tap_valid(tap_valid[2]),
    .tap_kind(tap_kind[2]),
    .tap_index(tap_index[2]),
    .tap_data(tap_data[2])
  );

  lodos_slice u_slice3 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .smp_valid(smp_valid[3]),
    .smp_preload(smp_preload[3]),
    .smp_lane(smp_lane[3]),
    .smp_data(smp_data[3]),
    .err_valid(err_valid),
    .err_lane(err_lane),
    .err_data(err_data),
    .ctl_start(ctl_start),
    .ctl_preset(ctl_preset),
    .ctl_step(ctl_step),
    .ctl_freeze(ctl_freeze),
    .ctl_leak(ctl_leak),
    .ctl_preset_tap(ctl_preset_tap[3]),
    .ctl_preset_i(ctl_preset_i),
    .ctl_preset_q(ctl_preset_q),
    .tap_valid(tap_valid[3]),
    .tap_kind(tap_kind[3]),
    .tap_index(tap_index[3]),
    .tap_data(tap_data[3])
  );

  tu_east_merge u_east_merge (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .tap_valid(tap_valid),
    .tap_kind(tap_kind),
    .tap_index(tap_index),
    .tap_data(tap_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .e_valid(e_valid),
    .e_kind(e_kind),
    .e_index(e_index),
    .e_data(e_data)
  );

endmodule
