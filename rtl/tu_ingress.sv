// West link ingress

module tu_ingress
  import lodos_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_sampled,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         w_valid,
  input  logic [127:0] w_data,
  output logic         w_ready,
  input  logic [2:0]   queue_count,
  input  logic         issue,
  input  logic         sequencer_clear,
  output logic         beat_sample,
  output logic [6:0]   beat_row,
  output logic         beat_error,
  output logic [2:0]   beat_lane,
  output logic         beat_last,
  output logic         beat_packet,
  output logic         beat_order,
  output logic [15:0]  beat_header,
  output logic [95:0]  beat_body
);

  localparam logic [6:0] FULL_COUNT = 7'(SAMPLE_BEATS);
  localparam logic [2:0] LAST_LANE = 3'(ERROR_BEATS - 1);
  localparam logic [2:0] ALMOST_LANE = 3'(ERROR_BEATS - 2);

  logic       beat_clk;
  logic [6:0] sample_count;
  logic [2:0] error_count;
  logic       discard;
  logic       last_was_error;
  logic       accept;
  logic       kind_sample;
  logic       kind_error;
  logic       kind_packet;
  logic       take_sample;
  logic       take_error;
  logic       full;
  logic       errors_none;
  logic       errors_last;
  logic       errors_almost;
  logic       sample_stores;
  logic       sample_restarts;
  logic       sample_breaks;
  logic       error_stores;
  logic       error_breaks;
  logic       error_completes;
  logic [6:0] sample_count_on_sample;
  logic [6:0] sample_count_on_error;
  logic [2:0] error_count_on_error;
  logic       discard_on_sample;
  logic       discard_on_error;
  logic [6:0] sample_count_next;
  logic [2:0] error_count_next;
  logic       discard_next;
  logic       last_was_error_next;
  logic       almost_next;
  logic [2:0] owed_before;
  logic       owes;
  logic       room;
  logic       clear;
  logic       ready_next;

  // Framing state decoded from registers only
  assign full = sample_count == FULL_COUNT;
  assign errors_none = error_count == 3'd0;
  assign errors_last = error_count == LAST_LANE;
  assign errors_almost = error_count == ALMOST_LANE;

  assign sample_stores = discard ? last_was_error : !(full & errors_none);
  assign sample_restarts = discard ? last_was_error : !errors_none;
  assign sample_breaks = !discard & (full | !errors_none);
  assign error_stores = !discard & full;
  assign error_breaks = !discard & !full;
  assign error_completes = error_stores & errors_last;

  // Counts are zero while discarding, so a restart or a break sets them directly
  assign sample_count_on_sample = sample_restarts ? 7'd1 : (sample_stores ? sample_count + 7'd1 : 7'd0);
  assign sample_count_on_error = (error_stores & !errors_last) ? sample_count : 7'd0;
  assign error_count_on_error = (error_stores & !errors_last) ? error_count + 3'd1 : 3'd0;
  assign discard_on_sample = discard ? !last_was_error : (full & errors_none);
  assign discard_on_error = discard | !full;

  // Decode the beat at the pins
  assign accept = w_valid & w_ready;
  assign kind_sample = w_data[127:124] == KIND_SAMPLE;
  assign kind_error = w_data[127:124] == KIND_ERROR;
  assign kind_packet = !kind_sample & !kind_error;
  assign take_sample = accept & kind_sample;
  assign take_error = accept & kind_error;

  // Advance the framing
  always_comb begin
    sample_count_next = sample_count;
    error_count_next = error_count;
    discard_next = discard;
    last_was_error_next = last_was_error;
    almost_next = error_completes;
    if (take_sample) begin
      sample_count_next = sample_count_on_sample;
      error_count_next = 3'd0;
      discard_next = discard_on_sample;
      last_was_error_next = 1'b0;
      almost_next = 1'b0;
    end
    if (take_error) begin
      sample_count_next = sample_count_on_error;
      error_count_next = error_count_on_error;
      discard_next = discard_on_error;
      last_was_error_next = 1'b1;
      almost_next = error_stores & errors_almost;
    end
  end

  // Apply the acceptance rule to the state after this edge
  assign owed_before = queue_count + {2'b00, beat_packet | beat_order} - {2'b00, issue};
  assign owes = accept & (kind_packet | (kind_sample & sample_breaks) | (kind_error & error_breaks));
  assign room = (owed_before < 3'd3) | ((owed_before == 3'd3) & !owes);
  assign clear = (owed_before == 3'd0) & !owes & sequencer_clear;
  assign ready_next = room & (!almost_next | clear);

  // Close the link from the edge after rst_n is first sampled low, one edge before the
  // reset clears the logic behind it, so that no beat is accepted at an edge that clears it
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n_sampled) begin
      w_ready <= 1'b0;
    end else begin
      w_ready <= ready_next;
    end
  end

  // Register the framing and the beat flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_count <= 7'd0;
      error_count <= 3'd0;
      discard <= 1'b0;
      last_was_error <= 1'b0;
      beat_sample <= 1'b0;
      beat_row <= 7'd0;
      beat_error <= 1'b0;
      beat_lane <= 3'd0;
      beat_last <= 1'b0;
      beat_packet <= 1'b0;
      beat_order <= 1'b0;
    end else begin
      sample_count <= sample_count_next;
      error_count <= error_count_next;
      discard <= discard_next;
      last_was_error <= last_was_error_next;
      beat_sample <= take_sample & sample_stores;
      beat_row <= sample_restarts ? 7'd0 : sample_count;
      beat_error <= take_error & error_stores;
      beat_lane <= error_count;
      beat_last <= take_error & error_completes;
      beat_packet <= accept & kind_packet;
      beat_order <= (take_sample & sample_breaks) | (take_error & error_breaks);
    end
  end

  // Capture the beat contents
  clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept | !reset_n),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_header <= w_data[127:112];
    beat_body <= w_data[95:0];
  end

endmodule
