// Lodos-TU package

package lodos_pkg;

  // Correlation lanes
  localparam int LANES = 5;

  // Snapshot shape
  localparam int SAMPLE_BEATS = 63 + LANES;
  localparam int ERROR_BEATS = LANES;

  // Update slot
  localparam int UPDATE_CYCLES = 96;
  localparam int SLICES = 4;
  localparam int MODES = 6;

  // Beat kinds
  localparam logic [3:0] KIND_SAMPLE = 4'd1;
  localparam logic [3:0] KIND_ERROR = 4'd2;
  localparam logic [3:0] KIND_PACKET = 4'd3;

  // Packet types
  localparam logic [3:0] TYPE_STEP = 4'd1;
  localparam logic [3:0] TYPE_FREEZE = 4'd2;
  localparam logic [3:0] TYPE_PRESET = 4'd3;
  localparam logic [3:0] TYPE_LEAK = 4'd4;

  // Response status
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN = 4'd1;
  localparam logic [3:0] STATUS_RANGE = 4'd2;
  localparam logic [3:0] STATUS_ORDER = 4'd3;

  // East link kinds
  localparam logic [1:0] EAST_UPDATE = 2'd1;
  localparam logic [1:0] EAST_PRESET = 2'd2;
  localparam logic [1:0] EAST_RESPONSE = 2'd3;

  // Defaults after reset
  localparam logic [3:0] DEFAULT_STEP = 4'd8;
  localparam logic [5:0] DEFAULT_PRESET_TAP = 6'd32;
  localparam logic [23:0] DEFAULT_PRESET_I = 24'h400000;
  localparam logic [23:0] DEFAULT_PRESET_Q = 24'h000000;

  // Slice datapath widths
  localparam int SAMPLE_BITS = 6;
  localparam int ERROR_BITS = 5;
  localparam int GRADIENT_BITS = 14;
  localparam int DELTA_BITS = 22;
  localparam int TAP_BITS = 24;
  localparam int ROUNDED_BITS = 8;
  localparam int TAP_ADDRESS_BITS = 7;
  localparam int CYCLE_BITS = 7;

endpackage
