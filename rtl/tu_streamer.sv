// Sample streamer

module tu_streamer
  import lodos_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    start_slot,
  input  logic                    start_update,
  input  logic                    beat_sample,
  input  logic [6:0]              beat_row,
  output logic                    window_read,
  output logic [6:0]              window_row,
  output logic                    preload_read,
  output logic [6:0]              preload_row,
  input  logic [71:0]             window_data,
  input  logic [71:0]             preload_data,
  output logic [SLICES-1:0]       smp_valid,
  output logic [SLICES-1:0]       smp_preload,
  output logic [SLICES-1:0][2:0]  smp_lane,
  output logic [SLICES-1:0][71:0] smp_data
);

  localparam int WINDOW_GROUPS = 15;
  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);

  logic       window_active;
  logic [2:0] window_phase;
  logic [3:0] window_group;
  logic [1:0] window_slice;
  logic       window_last;
  logic [1:0] preload_step;
  logic [2:0] preload_lane;
  logic       preload_done;
  logic [1:0] preload_slice;
  logic [6:0] filled;
  logic       window_hit;
  logic [1:0] window_hit_slice;
  logic       preload_hit;
  logic [1:0] preload_hit_slice;
  logic [2:0] preload_hit_lane;

  // Read one window beat a slice in phases 0 to 3 of every six cycles
  assign window_read = window_active & !window_phase[2];
  assign window_slice = window_phase[1:0];
  assign window_row = 7'(48 + LANES) - {1'b0, window_slice, 4'b0000} + {3'b000, window_group};
  assign window_last = (window_group == 4'(WINDOW_GROUPS - 1)) & (window_phase == 3'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_active <= 1'b0;
      window_phase <= 3'd0;
      window_group <= 4'd0;
    end else if (start_update) begin
      window_active <= 1'b1;
      window_phase <= 3'd0;
      window_group <= 4'd0;
    end else if (window_active) begin
      if (window_last)
        window_active <= 1'b0;
      if (window_phase == 3'd5) begin
        window_phase <= 3'd0;
        window_group <= window_group + 4'd1;
      end else begin
        window_phase <= window_phase + 3'd1;
      end
    end
  end

  // Preload slice 3 first, from rows already written, skipping the slice that takes a window beat
  assign preload_slice = ~preload_step;
  assign preload_row = {1'b0, preload_step, 1'b0, preload_lane};
  assign preload_read = !preload_done & (preload_row < filled) & !(window_read & (window_slice == preload_slice));

  // Restart the preload at every slot start and new snapshot. A slice takes the preload
  // beats into the next slot it starts, and a preset slot can come first.
  always_ff @(posedge clk) begin
    if (!reset_n | start_update) begin
      preload_step <= 2'd0;
      preload_lane <= 3'd0;
      preload_done <= 1'b0;
      filled <= 7'd0;
    end else begin
      if (beat_sample)
        filled <= beat_row + 7'd1;
      if (start_slot | (beat_sample & (beat_row == 7'd0))) begin
        preload_step <= 2'd0;
        preload_lane <= 3'd0;
        preload_done <= 1'b0;
      end else if (preload_read & (preload_lane == LAST_LANE)) begin
        preload_lane <= 3'd0;
        preload_step <= preload_step + 2'd1;
        if (preload_step == 2'd3)
          preload_done <= 1'b1;
      end else if (preload_read) begin
        preload_lane <= preload_lane + 3'd1;
      end
    end
  end

  // Remember where each read goes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_hit <= 1'b0;
      window_hit_slice <= 2'd0;
      preload_hit <= 1'b0;
      preload_hit_slice <= 2'd0;
      preload_hit_lane <= 3'd0;
    end else begin
      window_hit <= window_read;
      window_hit_slice <= window_slice;
      preload_hit <= preload_read;
      preload_hit_slice <= preload_slice;
      preload_hit_lane <= preload_lane;
    end
  end

  // Drive each slice's sample port
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_port
    logic        to_window;
    logic        to_preload;
    logic        port_clk;
    logic        valid_out;
    logic        preload_out;
    logic [2:0]  lane_out;
    logic [71:0] data_out;

    assign to_window = window_hit & (window_hit_slice == 2'(slice));
    assign to_preload = preload_hit & (preload_hit_slice == 2'(slice));

    always_ff @(posedge clk) begin
      if (!reset_n)
        valid_out <= 1'b0;
      else
        valid_out <= to_window | to_preload;
    end

    clock_gate u_port_gate (
      .clk(clk),
      .enable(to_window | to_preload | !reset_n),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!reset_n) begin
        preload_out <= 1'b0;
        lane_out <= 3'd0;
      end else begin
        preload_out <= to_preload;
        lane_out <= to_preload ? preload_hit_lane : 3'd0;
      end
      data_out <= to_preload ? preload_data : window_data;
    end

    assign smp_valid[slice] = valid_out;
    assign smp_preload[slice] = preload_out;
    assign smp_lane[slice] = lane_out;
    assign smp_data[slice] = data_out;
  end
endmodule
