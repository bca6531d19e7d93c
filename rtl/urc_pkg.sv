package urc_pkg;

  // sizing: complex multipliers in the rotation engine (1 to 3)
  parameter int ROTATION_MULTIPLIERS = 1;

  // carrier
  localparam int PRBS = 273;
  localparam int BLOCKS = 137;
  localparam int ANTENNAS = 4;
  localparam int SYMBOLS = 14;
  localparam int FRAME_SLOTS = 20;

  // sample window
  localparam int WINDOW_SLOTS = 21;
  localparam int WORDS_PER_PRB = 6;
  localparam int WORDS_PER_BLOCK = 12;

  // update schedule
  localparam int FACTOR_FRAME = 40;
  localparam int UPDATE_INTERVAL = FACTOR_FRAME / ROTATION_MULTIPLIERS;
  localparam int UPDATE_LATENCY_MAX = 56;
  localparam int UPDATE_SC_STEP = (ROTATION_MULTIPLIERS == 1) ? 4 : 2;
  localparam int UPDATES_PER_BLOCK = 24 / UPDATE_SC_STEP;
  localparam int BLOCKS_IN_FLIGHT = 3;
  localparam int ENGINE_READ_CYCLE = 1;
  localparam int ENGINE_WRITE_CYCLE = 51;

  // weight apply
  localparam int RE_INTERVAL = 8;

  // fixed point
  localparam int SAMPLE_BITS = 16;
  localparam int VALUE_BITS = 18;
  localparam int WEIGHT_FRACTION = 14;

  // test
  localparam int SCAN_CHAINS = 16;

endpackage
