module nlpt_tile
  import nlpt_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     tile_reset,
  input  logic                                     scan_en,
  input  logic                                     scan_in,
  output logic                                     scan_out,
  input  logic [SYMBOL_WIDTH-1:0]                  sym_in,
  input  logic                                     valid_in,
  output logic [POWER_WIDTH-1:0]                   pwr_out,
  input  logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0] pwr_north,
  input  logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0] pwr_south,
  input  logic [TAP_WIDTH*SHORT_TAPS-1:0]          taps,
  input  logic [LONG_WIDTH-1:0]                    long_term,
  input  logic [4*RING_WIDTH-1:0]                  ring_sums,
  input  logic [CHAIN_WIDTH-1:0]                   chain_in,
  output logic [CHAIN_WIDTH-1:0]                   chain_out,
  output logic [SYMBOL_WIDTH-1:0]                  sym_out,
  output logic                                     valid_out
);

  localparam int LAST_STAGE = 14;
  localparam int SYMBOL_STAGES = 10;

  logic [LAST_STAGE:0]                  valid_pipe;
  logic [LAST_STAGE:0]                  stage_enable;
  logic [LAST_STAGE:0]                  stage_clk;
  logic [SYMBOL_WIDTH-1:0]              symbol_pipe [0:SYMBOL_STAGES];
  logic [SYMBOL_WIDTH-1:0]              symbol_in;
  logic [SHORT_TAPS-1:0][POWER_WIDTH:0] short_sums;
  logic [11:0]                          theta;
  logic signed [10:0]                   sine;
  logic signed [10:0]                   cosine;
  logic signed [8:0]                    error;

  // the scan chain is stitched in the layout
  assign scan_out = 1'b0;

  logic unused_scan;
  assign unused_scan = scan_in;

  // valid pipeline, bit k for the register at T0+k
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAST_STAGE-1:0], valid_in};
    end
  end

  // one clock gate per stage, enabled by the valid of the group it takes
  assign stage_enable = {valid_pipe[LAST_STAGE-1:0], valid_in};

  for (genvar stage = 0; stage <= LAST_STAGE; stage++) begin : g_stage_gate
    nlpt_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // input register and symbol delay
  always_ff @(posedge stage_clk[0]) begin
    symbol_in <= sym_in;
  end

  assign symbol_pipe[0] = symbol_in;

  for (genvar stage = 1; stage <= SYMBOL_STAGES; stage++) begin : g_symbol_delay
    logic [SYMBOL_WIDTH-1:0] symbol;

    always_ff @(posedge stage_clk[stage]) begin
      symbol <= symbol_pipe[stage-1];
    end

    assign symbol_pipe[stage] = symbol;
  end

  nlpt_power u_power (
    .clk         (clk),
    .tile_reset  (tile_reset),
    .stage_clk   (stage_clk[1]),
    .stage_valid (valid_pipe[1]),
    .symbol      (symbol_pipe[0]),
    .power       (pwr_out)
  );

  nlpt_window u_window (
    .clk        (clk),
    .stage_clk  (stage_clk[8:3]),
    .own_power  (pwr_out),
    .pwr_north  (pwr_north),
    .pwr_south  (pwr_south),
    .taps       (taps),
    .long_term  (long_term),
    .short_sums (short_sums),
    .theta      (theta)
  );

  nlpt_sincos u_sincos (
    .stage_clk (stage_clk[10:9]),
    .theta     (theta),
    .sine      (sine),
    .cosine    (cosine)
  );

  nlpt_rotate u_rotate (
    .clk         (clk),
    .tile_reset  (tile_reset),
    .stage_clk   (stage_clk[11]),
    .stage_valid (valid_pipe[11]),
    .symbol      (symbol_pipe[SYMBOL_STAGES]),
    .sine        (sine),
    .cosine      (cosine),
    .rotated     (sym_out)
  );

  assign valid_out = valid_pipe[12];

  nlpt_slicer u_slicer (
    .stage_clk (stage_clk[13]),
    .symbol    (sym_out),
    .error     (error)
  );

  nlpt_gradient u_gradient (
    .clk         (clk),
    .tile_reset  (tile_reset),
    .stage_clk   (stage_clk[14:7]),
    .stage_valid (valid_pipe[14]),
    .short_sums  (short_sums),
    .ring_sums   (ring_sums),
    .error       (error),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

endmodule
