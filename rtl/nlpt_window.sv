module nlpt_window
  import nlpt_pkg::*;
(
  input  logic                                     clk,
  input  logic [8:3]                               stage_clk,
  input  logic [POWER_WIDTH-1:0]                   own_power,
  input  logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0] pwr_north,
  input  logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0] pwr_south,
  input  logic [TAP_WIDTH*SHORT_TAPS-1:0]          taps,
  input  logic [LONG_WIDTH-1:0]                    long_term,
  output logic [SHORT_TAPS-1:0][POWER_WIDTH:0]     short_sums,
  output logic [11:0]                              theta
);

  localparam int N = SHORT_HALF_LENGTH;
  localparam int SUM_WIDTH = POWER_WIDTH + 1;
  localparam int PRODUCT_WIDTH = TAP_WIDTH + SUM_WIDTH;
  localparam int PHASE_WIDTH = 12;
  localparam int PHASE_SHIFT = 14;

  // theta only needs the sum modulo 2**26, so everything above is dropped
  localparam int ACCUMULATE_WIDTH = PHASE_WIDTH + PHASE_SHIFT;
  localparam int FIRST_HALF = (SHORT_TAPS + 1) / 2;

  logic [POWER_WIDTH-1:0]                   own_delay;
  logic [POWER_WIDTH-1:0]                   own_aligned;
  logic [2*N:0][POWER_WIDTH-1:0]            window;
  logic [SHORT_TAPS-1:0][TAP_WIDTH-1:0]     tap_register;
  logic [SHORT_TAPS-1:0][SUM_WIDTH-1:0]     sums;
  logic signed [PRODUCT_WIDTH-1:0]          full_products [SHORT_TAPS];
  logic [SHORT_TAPS-1:0][PRODUCT_WIDTH-1:0] products;
  logic [ACCUMULATE_WIDTH-1:0]              long_register;
  logic [LONG_WIDTH-ACCUMULATE_WIDTH-1:0]   unused_long_bits;
  logic [ACCUMULATE_WIDTH-1:0]              first_total;
  logic [ACCUMULATE_WIDTH-1:0]              second_total;
  logic [ACCUMULATE_WIDTH-1:0]              first_partial;
  logic [ACCUMULATE_WIDTH-1:0]              second_partial;

  assign unused_long_bits = long_term[LONG_WIDTH-1:ACCUMULATE_WIDTH];

  // own power to the window stage
  always_ff @(posedge stage_clk[3]) begin
    own_delay <= own_power;
  end

  always_ff @(posedge stage_clk[4]) begin
    own_aligned <= own_delay;
  end

  // window register, oldest position first
  always_ff @(posedge stage_clk[5]) begin
    for (int i = 0; i < N; i++) begin
      window[i] <= pwr_north[POWER_WIDTH*i +: POWER_WIDTH];
      window[N+1+i] <= pwr_south[POWER_WIDTH*i +: POWER_WIDTH];
    end
    window[N] <= own_aligned;
  end

  // taps are taken every edge
  always_ff @(posedge clk) begin
    tap_register <= taps;
  end

  // pre-add and tap products
  always_comb begin
    sums[0] = SUM_WIDTH'(window[N]);
    for (int k = 1; k <= N; k++) begin
      sums[k] = SUM_WIDTH'(window[N+k]) + SUM_WIDTH'(window[N-k]);
    end
    for (int k = 0; k < SHORT_TAPS; k++) begin
      full_products[k] = signed'(tap_register[k]) * signed'({1'b0, sums[k]});
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    for (int k = 0; k < SHORT_TAPS; k++) begin
      products[k] <= full_products[k];
    end
    short_sums <= sums;
    long_register <= long_term[ACCUMULATE_WIDTH-1:0];
  end

  // compression into two partial sums, with the rounding constant
  always_comb begin
    first_total = '0;
    for (int k = 0; k < FIRST_HALF; k++) begin
      first_total += ACCUMULATE_WIDTH'(signed'(products[k]));
    end
    second_total = long_register + ACCUMULATE_WIDTH'(1 << (PHASE_SHIFT - 1));
    for (int k = FIRST_HALF; k < SHORT_TAPS; k++) begin
      second_total += ACCUMULATE_WIDTH'(signed'(products[k]));
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    first_partial <= first_total;
    second_partial <= second_total;
  end

  always_ff @(posedge stage_clk[8]) begin
    theta <= PHASE_WIDTH'((first_partial + second_partial) >> PHASE_SHIFT);
  end

endmodule
