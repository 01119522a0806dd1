package nlpt_pkg;

  // short-window half-length
  localparam int SHORT_HALF_LENGTH = 9;

  // lanes and widths
  localparam int LANES = 16;
  localparam int SYMBOL_WIDTH = 32;
  localparam int POWER_WIDTH = 10;
  localparam int TAP_WIDTH = 12;
  localparam int ACC_WIDTH = 24;
  localparam int RING_WIDTH = 16;
  localparam int LONG_WIDTH = 30;
  localparam int CHAIN_FIELD_WIDTH = 20;

  // tap counts
  localparam int SHORT_TAPS = SHORT_HALF_LENGTH + 1;
  localparam int TAPS = SHORT_TAPS + 4;
  localparam int CHAIN_WIDTH = CHAIN_FIELD_WIDTH * TAPS;

  // delay line
  localparam int DELAY_GROUPS = 34;

  // scan chains at the top, the last one on pclk
  localparam int SCAN_CHAINS = 9;

endpackage
