module nlpt_gradient
  import nlpt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 tile_reset,
  input  logic [14:7]                          stage_clk,
  input  logic [14:14]                         stage_valid,
  input  logic [SHORT_TAPS-1:0][POWER_WIDTH:0] short_sums,
  input  logic [4*RING_WIDTH-1:0]              ring_sums,
  input  logic signed [8:0]                    error,
  input  logic [CHAIN_WIDTH-1:0]               chain_in,
  output logic [CHAIN_WIDTH-1:0]               chain_out
);

  localparam int SUM_WIDTH = POWER_WIDTH + 1;
  localparam int SHORT_PRODUCT_WIDTH = 9 + SUM_WIDTH + 1;
  localparam int LONG_PRODUCT_WIDTH = 9 + RING_WIDTH + 1;
  localparam int GRADIENT_WIDTH = 16;
  localparam int SHORT_SHIFT = 4;
  localparam int LONG_SHIFT = 10;

  logic [SHORT_TAPS-1:0][SUM_WIDTH-1:0]      sum_delay [6:13];
  logic [3:0][RING_WIDTH-1:0]                ring_register;
  logic signed [SHORT_PRODUCT_WIDTH-1:0]     short_products [SHORT_TAPS];
  logic signed [LONG_PRODUCT_WIDTH-1:0]      long_products [4];
  logic [TAPS-1:0][GRADIENT_WIDTH-1:0]       gradients;
  logic [TAPS-1:0][CHAIN_FIELD_WIDTH-1:0]    chain_fields;
  logic [TAPS-1:0][CHAIN_FIELD_WIDTH-1:0]    chain_sums;

  // window sums follow their group to the gradient stage
  assign sum_delay[6] = short_sums;

  for (genvar stage = 7; stage <= 13; stage++) begin : g_sum_delay
    logic [SHORT_TAPS-1:0][SUM_WIDTH-1:0] sums;

    always_ff @(posedge stage_clk[stage]) begin
      sums <= sum_delay[stage-1];
    end

    assign sum_delay[stage] = sums;
  end

  always_ff @(posedge stage_clk[13]) begin
    ring_register <= ring_sums;
  end

  // gradient products
  always_comb begin
    for (int k = 0; k < SHORT_TAPS; k++) begin
      short_products[k] = error * signed'({1'b0, sum_delay[13][k]});
    end
    for (int j = 0; j < 4; j++) begin
      long_products[j] = error * signed'({1'b0, ring_register[j]});
    end
  end

  always_ff @(posedge stage_clk[14]) begin
    for (int k = 0; k < SHORT_TAPS; k++) begin
      gradients[k] <= short_products[k][SHORT_SHIFT +: GRADIENT_WIDTH];
    end
    for (int j = 0; j < 4; j++) begin
      gradients[SHORT_TAPS+j] <= GRADIENT_WIDTH'(signed'(long_products[j][LONG_SHIFT +: GRADIENT_WIDTH-1]));
    end
  end

  // chain, adding zero for an invalid group
  assign chain_fields = chain_in;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      chain_sums[k] = chain_fields[k] + (stage_valid[14] ? CHAIN_FIELD_WIDTH'(signed'(gradients[k])) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      chain_out <= '0;
    end else begin
      chain_out <= chain_sums;
    end
  end

endmodule
