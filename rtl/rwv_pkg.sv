package rwv_pkg;

  // sizing
  localparam int FIFO_DEPTH = 8;

  // tape format
  localparam int PAIR_BITS = 3904;
  localparam int DATA_PAIRS = 240;
  localparam logic [31:0] SYNC_MARK = 32'h1ACFFC1D;

  // framing and scheduling
  localparam int TRUNCATE_CYCLES = 64;
  localparam int REPORT_LIMIT = 12;

  // report flags
  localparam int FLAG_SYNDROME = 0;
  localparam int FLAG_MISMATCH = 1;
  localparam int FLAG_NO_REFERENCE = 2;
  localparam int FLAG_HEADER_LOST = 3;
  localparam int FLAG_TRUNCATED = 4;
  localparam int FLAG_FAILED = 5;

  // configuration reset values
  localparam logic [3:0] DEFAULT_FLIGHT = 4'd4;
  localparam logic [15:0] DEFAULT_SET_TIME = 16'd2342;
  localparam logic [8:0] DEFAULT_THRESHOLD = 9'd0;
  localparam logic [31:0] DEFAULT_TRACK_ENABLE = 32'hFFFF_FFFF;

endpackage
