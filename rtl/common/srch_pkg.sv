package srch_pkg;

  // Lanes per engine, a multiple of 8 from 16 to 56
  localparam int LANES = 24;
  localparam int GROUPS = LANES / 8;
  localparam int SLOTS = (256 / LANES) > 8 ? 8 : (256 / LANES);
  localparam int FILL_PAIRS = LANES / 4;

  localparam int ENGINES = 4;
  localparam int PEAKS = 4;
  localparam int MAX_STAGES = 7;

  // Scan chains
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int CHAINS = ENGINES * ENGINE_CHAINS + TOP_CHAINS;

  // Short-code polynomials, bit j is the coefficient of x^j below x^15
  localparam logic [14:0] POLY_I = 15'b010_0011_1010_0001;
  localparam logic [14:0] POLY_Q = 15'b001_1100_0111_1001;

  // Output masks: bit j is chip j of the sequence that starts at phase 0
  localparam logic [14:0] MASK_I = 15'h5c95;
  localparam logic [14:0] MASK_Q = 15'h5d79;

endpackage
