// Slice tap update for one output mode

module slice_tap_update
  import lodos_pkg::*;
(
  input  logic                          clk,
  input  logic                          stage7_clock,
  input  logic                          stage8_clock,
  input  logic                          read_enable,
  input  logic [TAP_ADDRESS_BITS-1:0]   read_address,
  input  logic                          write_enable,
  input  logic [TAP_ADDRESS_BITS-1:0]   write_address,
  input  logic signed [DELTA_BITS-1:0]  delta_i,
  input  logic signed [DELTA_BITS-1:0]  delta_q,
  input  logic                          preset7,
  input  logic                          freeze7,
  input  logic                          select7,
  input  logic [TAP_BITS-1:0]           preset_i7,
  input  logic [TAP_BITS-1:0]           preset_q7,
  output logic [2*ROUNDED_BITS-1:0]     rounded
);

  logic [2*TAP_BITS-1:0]        read_data;
  logic signed [TAP_BITS-1:0]   tap_i7;
  logic signed [TAP_BITS-1:0]   tap_q7;
  logic signed [DELTA_BITS-1:0] delta_i7;
  logic signed [DELTA_BITS-1:0] delta_q7;
  logic [TAP_BITS-1:0]          updated_i;
  logic [TAP_BITS-1:0]          updated_q;
  logic [TAP_BITS-1:0]          next_i;
  logic [TAP_BITS-1:0]          next_q;
  logic [TAP_BITS-1:0]          tap_i8;
  logic [TAP_BITS-1:0]          tap_q8;

  // Tap memory
  sram_2p_128x64 #(
    .WIDTH(2 * TAP_BITS)
  ) u_memory (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data({tap_q8, tap_i8})
  );

  // Carry the tap and its step
  always_ff @(posedge stage7_clock) begin
    tap_i7 <= read_data[TAP_BITS-1:0];
    tap_q7 <= read_data[2*TAP_BITS-1:TAP_BITS];
    delta_i7 <= delta_i;
    delta_q7 <= delta_q;
  end

  // Add the step and saturate
  slice_saturating_add u_add_i (
    .tap(tap_i7),
    .delta(delta_i7),
    .sum(updated_i)
  );

  slice_saturating_add u_add_q (
    .tap(tap_q7),
    .delta(delta_q7),
    .sum(updated_q)
  );

  // Choose the preset pattern, the frozen tap or the update
  always_comb begin
    if (preset7) begin
      next_i = select7 ? preset_i7 : '0;
      next_q = select7 ? preset_q7 : '0;
    end else if (freeze7) begin
      next_i = tap_i7;
      next_q = tap_q7;
    end else begin
      next_i = updated_i;
      next_q = updated_q;
    end
  end

  always_ff @(posedge stage8_clock) begin
    tap_i8 <= next_i;
    tap_q8 <= next_q;
  end

  // Round the written tap to 8 bits
  slice_round u_round_i (
    .tap(tap_i8),
    .rounded(rounded[ROUNDED_BITS-1:0])
  );

  slice_round u_round_q (
    .tap(tap_q8),
    .rounded(rounded[2*ROUNDED_BITS-1:ROUNDED_BITS])
  );

endmodule
