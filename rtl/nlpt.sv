module nlpt
  import nlpt_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     pclk,
  input  logic                                     presetn,
  input  logic [LANES*SYMBOL_WIDTH-1:0]            sym_in_data,
  input  logic                                     sym_in_valid,
  output logic [LANES*SYMBOL_WIDTH-1:0]            sym_out_data,
  output logic                                     sym_out_valid,
  output logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0] north_pwr_out,
  output logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0] south_pwr_out,
  input  logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0] north_pwr_in,
  input  logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0] south_pwr_in,
  input  logic                                     apb_psel,
  input  logic                                     apb_penable,
  input  logic                                     apb_pwrite,
  input  logic [11:0]                              apb_paddr,
  input  logic [31:0]                              apb_pwdata,
  output logic [31:0]                              apb_prdata,
  output logic                                     apb_pready,
  output logic                                     apb_pslverr,
  input  logic                                     scan_en,
  input  logic [SCAN_CHAINS-1:0]                   scan_in,
  output logic [SCAN_CHAINS-1:0]                   scan_out
);

  localparam int WINDOW_WIDTH = POWER_WIDTH * SHORT_HALF_LENGTH;

  logic                                   compute_reset_sync;
  logic                                   compute_reset_root;
  logic                                   apb_reset;
  logic                                   apb_reset_clk;
  logic                                   compute_reset_pclk;
  logic [LANES-1:0]                       tile_reset;
  logic                                   input_reset;
  logic                                   block_reset;
  logic                                   history_reset;
  logic                                   delay_reset;
  logic                                   exchange_reset;
  logic                                   lms_reset;
  logic                                   config_reset;
  logic                                   output_reset;

  logic [LANES*SYMBOL_WIDTH-1:0]          symbols;
  logic                                   symbols_valid;
  logic [LANES-1:0][7:0]                  coarse_power;
  logic                                   coarse_valid;
  logic [11:0]                            block_power;
  logic                                   block_valid;
  logic [3:0][RING_WIDTH-1:0]             ring_sums;
  logic [LANES-1:0][SYMBOL_WIDTH-1:0]     tile_sym_in;
  logic                                   tile_valid_in;
  logic [LANES-1:0][POWER_WIDTH-1:0]      tile_pwr_out;
  logic [LANES-1:0][WINDOW_WIDTH-1:0]     tile_pwr_north;
  logic [LANES-1:0][WINDOW_WIDTH-1:0]     tile_pwr_south;
  logic [TAP_WIDTH*SHORT_TAPS-1:0]        taps;
  logic [LONG_WIDTH-1:0]                  long_term;
  logic [4*RING_WIDTH-1:0]                tile_ring_sums;
  logic [LANES:0][CHAIN_WIDTH-1:0]        chain;
  logic [LANES-1:0][SYMBOL_WIDTH-1:0]     tile_sym_out;
  logic [LANES-1:0]                       tile_valid_out;
  logic [LANES-1:0]                       tile_scan_out;
  logic [TAPS-1:0][ACC_WIDTH-1:0]         accumulators;
  logic                                   freeze;
  logic                                   freeze_long;
  logic [TAPS-1:0][3:0]                   step;
  logic [TAPS-1:0][4:0]                   leak;
  logic                                   req;
  logic                                   req_seen;
  logic [9:0]                             control;
  logic                                   control_freeze_long;
  logic [3:0]                             index;
  logic                                   tap_write;
  logic [ACC_WIDTH-1:0]                   tap_value;
  logic                                   loading;
  logic [TAPS-1:0]                        load;
  logic [ACC_WIDTH-1:0]                   load_value;
  logic [ACC_WIDTH-1:0]                   hold;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_in, tile_scan_out};

  // reset synchronizers
  nlpt_reset_sync u_compute_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (compute_reset_sync)
  );

  nlpt_reset_sync u_apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

  nlpt_reset_sync u_apb_reset_clk_sync (
    .clk     (clk),
    .reset_n (presetn),
    .reset   (apb_reset_clk)
  );

  nlpt_reset_sync u_compute_reset_pclk_sync (
    .clk     (pclk),
    .reset_n (rst_n),
    .reset   (compute_reset_pclk)
  );

  // Every compute register sees rst_n four edges late: two synchronizer
  // stages, the root below and one leaf per tile and per unit. Keep the
  // leaves apart so that each drives only its own region.
  always_ff @(posedge clk) begin
    compute_reset_root <= compute_reset_sync;
  end

  always_ff @(posedge clk) begin
    tile_reset <= {LANES{compute_reset_root}};
    input_reset <= compute_reset_root;
    block_reset <= compute_reset_root;
    history_reset <= compute_reset_root;
    delay_reset <= compute_reset_root;
    exchange_reset <= compute_reset_root;
    lms_reset <= compute_reset_root;
    config_reset <= compute_reset_root;
    output_reset <= compute_reset_root;
  end

  // west strip
  nlpt_input_stage u_input_stage (
    .clk          (clk),
    .reset        (input_reset),
    .sym_in_data  (sym_in_data),
    .sym_in_valid (sym_in_valid),
    .symbols      (symbols),
    .valid        (symbols_valid),
    .coarse_power (coarse_power),
    .coarse_valid (coarse_valid)
  );

  nlpt_block_power u_block_power (
    .clk          (clk),
    .reset        (block_reset),
    .coarse_power (coarse_power),
    .coarse_valid (coarse_valid),
    .block_power  (block_power),
    .block_valid  (block_valid)
  );

  nlpt_delay_line u_delay_line (
    .clk          (clk),
    .reset        (delay_reset),
    .symbols      (symbols),
    .valid        (symbols_valid),
    .tile_symbols (tile_sym_in),
    .tile_valid   (tile_valid_in)
  );

  // south block
  nlpt_power_history u_power_history (
    .clk         (clk),
    .reset       (history_reset),
    .block_power (block_power),
    .block_valid (block_valid),
    .ring_sums   (ring_sums)
  );

  nlpt_lms u_lms (
    .clk            (clk),
    .reset          (lms_reset),
    .scan_en        (scan_en),
    .chain_end      (chain[LANES]),
    .freeze         (freeze),
    .freeze_long    (freeze_long),
    .step           (step),
    .leak           (leak),
    .loading        (loading),
    .load           (load),
    .load_value     (load_value),
    .ring_sums      (ring_sums),
    .accumulators   (accumulators),
    .taps           (taps),
    .long_term      (long_term),
    .tile_ring_sums (tile_ring_sums)
  );

  nlpt_config_sync u_config_sync (
    .clk           (clk),
    .compute_reset (config_reset),
    .apb_reset     (apb_reset_clk),
    .req           (req),
    .control       (control),
    .control_freeze_long (control_freeze_long),
    .index         (index),
    .tap_write     (tap_write),
    .tap_value     (tap_value),
    .accumulators  (accumulators),
    .req_seen      (req_seen),
    .hold          (hold),
    .freeze        (freeze),
    .freeze_long   (freeze_long),
    .step          (step),
    .leak          (leak),
    .loading       (loading),
    .load          (load),
    .load_value    (load_value)
  );

  nlpt_apb_regs u_apb_regs (
    .pclk          (pclk),
    .apb_reset     (apb_reset),
    .compute_reset (compute_reset_pclk),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req_seen      (req_seen),
    .hold          (hold),
    .req           (req),
    .control       (control),
    .freeze_long   (control_freeze_long),
    .index         (index),
    .tap_write     (tap_write),
    .tap_value     (tap_value)
  );

  // north and south strips and the alignment beside the column
  nlpt_power_exchange u_power_exchange (
    .clk           (clk),
    .reset         (exchange_reset),
    .tile_valid    (tile_valid_in),
    .tile_power    (tile_pwr_out),
    .north_pwr_in  (north_pwr_in),
    .south_pwr_in  (south_pwr_in),
    .north_pwr_out (north_pwr_out),
    .south_pwr_out (south_pwr_out),
    .tile_north    (tile_pwr_north),
    .tile_south    (tile_pwr_south)
  );

  // tile column
  assign chain[0] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nlpt_tile u_tile (
      .clk        (clk),
      .tile_reset (tile_reset[lane]),
      .scan_en    (scan_en),
      .scan_in    (1'b0),
      .scan_out   (tile_scan_out[lane]),
      .sym_in     (tile_sym_in[lane]),
      .valid_in   (tile_valid_in),
      .pwr_out    (tile_pwr_out[lane]),
      .pwr_north  (tile_pwr_north[lane]),
      .pwr_south  (tile_pwr_south[lane]),
      .taps       (taps),
      .long_term  (long_term),
      .ring_sums  (tile_ring_sums),
      .chain_in   (chain[lane]),
      .chain_out  (chain[lane+1]),
      .sym_out    (tile_sym_out[lane]),
      .valid_out  (tile_valid_out[lane])
    );
  end

  // east strip
  nlpt_output_stage u_output_stage (
    .clk           (clk),
    .reset         (output_reset),
    .tile_symbols  (tile_sym_out),
    .tile_valid    (tile_valid_out),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid)
  );

endmodule
