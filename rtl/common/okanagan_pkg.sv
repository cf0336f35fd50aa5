// Okanagan-TDC shared constants
package okanagan_pkg;

  // Sizes
  localparam int SITES = 4;
  localparam int LANES = 4;
  localparam int HIST_BINS = 40;
  localparam int MAX_COLUMNS = 2048;
  localparam int MAX_LINES = 4096;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Pixel stream events
  localparam logic [1:0] EVENT_PAIR = 2'd0;
  localparam logic [1:0] EVENT_FRAME_START = 2'd1;
  localparam logic [1:0] EVENT_LINE_END = 2'd2;
  localparam logic [1:0] EVENT_FRAME_END = 2'd3;

  // Bin codes, in rising priority
  localparam logic [3:0] BIN_NONE = 4'd0;
  localparam logic [3:0] BIN_PASS = 4'd1;
  localparam logic [3:0] BIN_DEAD = 4'd2;
  localparam logic [3:0] BIN_HOT = 4'd3;
  localparam logic [3:0] BIN_COLUMN_LOW = 4'd4;
  localparam logic [3:0] BIN_COLUMN_HIGH = 4'd5;
  localparam logic [3:0] BIN_LINK_ERROR = 4'd15;

endpackage
