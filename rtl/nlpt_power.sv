module nlpt_power
  import nlpt_pkg::*;
(
  input  logic                    clk,
  input  logic                    tile_reset,
  input  logic [1:1]              stage_clk,
  input  logic [1:1]              stage_valid,
  input  logic [SYMBOL_WIDTH-1:0] symbol,
  output logic [POWER_WIDTH-1:0]  power
);

  localparam int SQUARE_WIDTH = 16;
  localparam int ENERGY_WIDTH = SQUARE_WIDTH + 1;

  function automatic logic [SQUARE_WIDTH-1:0] square(input logic signed [7:0] value);
    logic signed [SQUARE_WIDTH-1:0] product;
    product = value * value;
    return product;
  endfunction

  logic [SQUARE_WIDTH-1:0] x_energy;
  logic [SQUARE_WIDTH-1:0] y_energy;
  logic [POWER_WIDTH:0]    scaled;
  logic [POWER_WIDTH-1:0]  clamped;

  // squares, summed per polarization
  always_ff @(posedge stage_clk[1]) begin
    x_energy <= square(symbol[31:24]) + square(symbol[23:16]);
    y_energy <= square(symbol[15:8]) + square(symbol[7:0]);
  end

  assign scaled = (POWER_WIDTH+1)'((ENERGY_WIDTH'(x_energy) + ENERGY_WIDTH'(y_energy)) >> 6);
  assign clamped = scaled[POWER_WIDTH] ? '1 : scaled[POWER_WIDTH-1:0];

  // zero when invalid, also right after reset, because the top's alignment registers have no reset
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      power <= '0;
    end else if (stage_valid[1]) begin
      power <= clamped;
    end else begin
      power <= '0;
    end
  end

endmodule
