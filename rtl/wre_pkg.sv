// Engine constants and link codes

package wre_pkg;

  // Array and model sizes
  localparam int TILES = 12;
  localparam int PORTS = 2 * TILES;
  localparam int STATES = 6;
  localparam int TERMS = 10;
  localparam int ROWS = 8;
  localparam int STEPS = 32;
  localparam int COEFS = ROWS * TERMS;

  // Number formats
  localparam int VALUE_BITS = 27;
  localparam int COEF_BITS = 18;
  localparam int PRODUCT_BITS = 45;
  localparam int ACC_BITS = 48;
  localparam int ROUND_SHIFT = 16;

  // Lanes of a tile; the top never overrides the tile's parameter
  localparam int LANES = 3;

  function automatic int dots_per_lane(int lanes);
    return (ROWS + lanes - 1) / lanes;
  endfunction

  function automatic int step_cycles(int lanes);
    return TERMS * dots_per_lane(lanes) + 8 + ((lanes == 3) ? 1 : 0);
  endfunction

  // Cycle after the tile samples seq_step in which CHANGE is on its ex pins
  function automatic int change_cycle(int lanes);
    return TERMS * ((2 + lanes - 1) / lanes) + 6;
  endfunction

  localparam int STEP_CYCLES = step_cycles(LANES);
  localparam int CHANGE_CYCLE = change_cycle(LANES);

  // Edges from the tile capturing seq_read to the top capturing its answer
  localparam int READ_LATENCY = 3;

  // Register-file entries
  localparam int RF_ENTRIES = 24;
  localparam int RF_STATE0 = 0;
  localparam int RF_STATE1 = 6;
  localparam int RF_INPUT0 = 12;
  localparam int RF_INPUT1 = 16;
  localparam int RF_OUTPUT = 20;
  localparam int RF_HELD = 22;

  // Load kinds, top to tile
  localparam logic [2:0] LD_COEF = 3'd0;
  localparam logic [2:0] LD_STATE = 3'd1;
  localparam logic [2:0] LD_HELD = 3'd2;
  localparam logic [2:0] LD_SAMPLE = 3'd3;
  localparam logic [2:0] LD_IFACE = 3'd4;

  // Read kinds, top to tile
  localparam logic [1:0] RD_EXCHANGE = 2'd0;
  localparam logic [1:0] RD_EXCHANGE_HELD = 2'd1;
  localparam logic [1:0] RD_DRAIN = 2'd2;
  localparam logic [1:0] RD_SAVE = 2'd3;

  // Export kinds, tile to top
  localparam logic [2:0] EX_EXCHANGE = 3'd0;
  localparam logic [2:0] EX_DRAIN = 3'd1;
  localparam logic [2:0] EX_STATE = 3'd2;
  localparam logic [2:0] EX_HELD = 3'd3;
  localparam logic [2:0] EX_CHANGE = 3'd4;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 7;
  localparam int TOP_SCAN_CHAINS = 15;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // APB map (byte addresses)
  localparam int APB_ADDR_BITS = 14;
  localparam logic [13:0] ADDR_CTRL = 14'h0000;
  localparam logic [13:0] ADDR_STATUS = 14'h0004;
  localparam logic [13:0] ADDR_FLAGS = 14'h0008;
  localparam logic [13:0] ADDR_LIMIT = 14'h000C;
  localparam logic [13:0] ADDR_WINDOWS = 14'h0010;
  localparam logic [13:0] ADDR_ITER_CYCLES = 14'h0014;
  localparam logic [13:0] ADDR_STEP_CYCLES = 14'h0018;
  localparam logic [13:0] ADDR_COUPLING = 14'h0400;
  localparam logic [13:0] ADDR_THRESHOLD = 14'h0500;
  localparam logic [13:0] ADDR_START = 14'h0800;
  localparam logic [13:0] ADDR_COEF = 14'h2000;

  localparam logic [7:0] LIMIT_RESET = 8'd16;

  // Window-start memory words
  localparam int START_STATE_WORDS = TILES * STATES / 2;
  localparam int START_WORDS = START_STATE_WORDS + TILES;

  // Coupling and threshold memory addresses
  localparam int CFG_THRESHOLD_BASE = 32;

endpackage
