module nlpt_lms
  import nlpt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [CHAIN_WIDTH-1:0]                chain_end,
  input  logic                                  freeze,
  input  logic                                  freeze_long,
  input  logic [TAPS-1:0][3:0]                  step,
  input  logic [TAPS-1:0][4:0]                  leak,
  input  logic                                  loading,
  input  logic [TAPS-1:0]                       load,
  input  logic [ACC_WIDTH-1:0]                  load_value,
  input  logic [3:0][RING_WIDTH-1:0]            ring_sums,
  output logic [TAPS-1:0][ACC_WIDTH-1:0]        accumulators,
  output logic [TAP_WIDTH*SHORT_TAPS-1:0]       taps,
  output logic [LONG_WIDTH-1:0]                 long_term,
  output logic [4*RING_WIDTH-1:0]               tile_ring_sums
);

  // ring sums leave at s+37 and the tiles take them at s+49
  localparam int RING_DELAY = 11;

  localparam int PRODUCT_WIDTH = TAP_WIDTH + 8;

  logic [CHAIN_WIDTH-1:0]                        chain_register;
  logic [TAPS-1:0][ACC_WIDTH-1:0]                accumulator_next;
  logic [TAPS-1:0][ACC_WIDTH-1:0]                accumulator_update;
  logic [TAPS-1:0][ACC_WIDTH-1:0]                accumulator_held;
  logic [TAPS-1:0]                               held;
  logic                                          accumulator_clk;
  logic [SHORT_TAPS-1:0][TAP_WIDTH-1:0]          taps_south;
  logic [SHORT_TAPS-1:0][TAP_WIDTH-1:0]          taps_center;
  logic [3:0][TAP_WIDTH-1:0]                     long_taps;
  logic [3:0][PRODUCT_WIDTH-1:0]                 product_low;
  logic [3:0][PRODUCT_WIDTH-1:0]                 product_high;
  logic [LONG_WIDTH-1:0]                         long_sum;
  logic [LONG_WIDTH-1:0]                         long_south;
  logic [RING_DELAY-1:0][4*RING_WIDTH-1:0]       ring_delay;

  // chain-end register
  always_ff @(posedge clk) begin
    if (reset) begin
      chain_register <= '0;
    end else begin
      chain_register <= chain_end;
    end
  end

  // tap update
  function automatic logic [ACC_WIDTH-1:0] updated(logic signed [ACC_WIDTH-1:0] accumulator,
                                                   logic signed [CHAIN_FIELD_WIDTH-1:0] chain_field,
                                                   logic [3:0] step_shift,
                                                   logic [4:0] leak_shift);
    logic signed [ACC_WIDTH-1:0] gradient;
    logic signed [ACC_WIDTH-1:0] decay;
    logic signed [ACC_WIDTH+1:0] sum;
    gradient = ACC_WIDTH'(chain_field) >>> step_shift;
    decay = accumulator >>> leak_shift;
    if (leak_shift == 5'd0) begin
      decay = '0;
    end
    sum = (ACC_WIDTH+2)'(accumulator) + (ACC_WIDTH+2)'(gradient) - (ACC_WIDTH+2)'(decay);
    if (!sum[ACC_WIDTH+1] && sum[ACC_WIDTH:ACC_WIDTH-1] != 2'b00) begin
      return {1'b0, {(ACC_WIDTH-1){1'b1}}};
    end else if (sum[ACC_WIDTH+1] && sum[ACC_WIDTH:ACC_WIDTH-1] != 2'b11) begin
      return {1'b1, {(ACC_WIDTH-1){1'b0}}};
    end else begin
      return ACC_WIDTH'(sum);
    end
  endfunction

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      accumulator_next[tap] = updated(accumulators[tap], chain_register[CHAIN_FIELD_WIDTH*tap +: CHAIN_FIELD_WIDTH], step[tap], leak[tap]);
    end
  end

  // accumulators, clock held while frozen unless a tap is loaded
  nlpt_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (reset | ~freeze | loading),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // a tap write, or the hold while frozen, in place of the update; the
  // long taps also hold while freeze_long is set
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      accumulator_update[tap] = reset ? '0 : accumulator_next[tap];
      accumulator_held[tap] = load[tap] ? load_value : accumulators[tap];
      held[tap] = !reset && (load[tap] || freeze || (tap >= SHORT_TAPS && freeze_long));
    end
  end

  always_ff @(posedge accumulator_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      accumulators[tap] <= held[tap] ? accumulator_held[tap] : accumulator_update[tap];
    end
  end

  // short tap broadcast
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < SHORT_TAPS; tap++) begin
      taps_south[tap] <= accumulators[tap][ACC_WIDTH-1 -: TAP_WIDTH];
    end
    taps_center <= taps_south;
  end

  assign taps = taps_center;

  // long term, products split in two halves of the ring sum
  always_ff @(posedge clk) begin
    for (int ring = 0; ring < 4; ring++) begin
      long_taps[ring] <= accumulators[SHORT_TAPS+ring][ACC_WIDTH-1 -: TAP_WIDTH];
      product_low[ring] <= PRODUCT_WIDTH'($signed(long_taps[ring]) * $signed({1'b0, ring_sums[ring][7:0]}));
      product_high[ring] <= PRODUCT_WIDTH'($signed(long_taps[ring]) * $signed({1'b0, ring_sums[ring][15:8]}));
    end
  end

  always_ff @(posedge clk) begin
    long_sum <= (LONG_WIDTH'($signed(product_high[0])) <<< 8) + LONG_WIDTH'($signed(product_low[0]))
              + (LONG_WIDTH'($signed(product_high[1])) <<< 8) + LONG_WIDTH'($signed(product_low[1]))
              + (LONG_WIDTH'($signed(product_high[2])) <<< 8) + LONG_WIDTH'($signed(product_low[2]))
              + (LONG_WIDTH'($signed(product_high[3])) <<< 8) + LONG_WIDTH'($signed(product_low[3]));
    long_south <= long_sum;
    long_term <= long_south;
  end

  // ring sums to the tiles
  always_ff @(posedge clk) begin
    ring_delay[0] <= ring_sums;
    ring_delay[RING_DELAY-1:1] <= ring_delay[RING_DELAY-2:0];
  end

  assign tile_ring_sums = ring_delay[RING_DELAY-1];

endmodule
