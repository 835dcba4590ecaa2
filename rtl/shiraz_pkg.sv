package shiraz_pkg;

  // segment timing
  localparam int MATCH_LATENCY = 10;
  localparam int MIN_LEAD = 10;
  localparam int LOOKAHEAD = 16;
  localparam int SEQ_INTERVAL = 4;
  localparam int PENDING_DEPTH = 4;

  // pipeline depths, summing to MATCH_LATENCY
  localparam int ENGINE_LATENCY = 2;
  localparam int INTERP_LATENCY = 4;
  localparam int GAIN_LATENCY = 3;
  localparam int MIX_LATENCY = 1;

  // memory read latencies
  localparam int SHAPE_READ_LATENCY = 3;
  localparam int DESC_READ_LATENCY = 2;

  // shape memory
  localparam int SHAPE_SAMPLES = 8192;
  localparam int SHAPE_BANKS = 8;
  localparam int MAX_LENGTH = 8192;

  // identification
  localparam logic [31:0] ID_VALUE = 32'h5341_5700;

endpackage
