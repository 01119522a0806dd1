module nlpt_rotate
  import nlpt_pkg::*;
(
  input  logic                    clk,
  input  logic                    tile_reset,
  input  logic [11:11]            stage_clk,
  input  logic [11:11]            stage_valid,
  input  logic [SYMBOL_WIDTH-1:0] symbol,
  input  logic signed [10:0]      sine,
  input  logic signed [10:0]      cosine,
  output logic [SYMBOL_WIDTH-1:0] rotated
);

  localparam int ROTATE_WIDTH = 19;

  function automatic logic signed [7:0] round_saturate(input logic signed [ROTATE_WIDTH-1:0] value);
    logic signed [ROTATE_WIDTH-10:0] quotient;

    // one less bias for negative values makes ties round away from zero
    quotient = (ROTATE_WIDTH-9)'((value + (value[ROTATE_WIDTH-1] ? ROTATE_WIDTH'(255) : ROTATE_WIDTH'(256))) >>> 9);
    if (quotient > 127) begin
      return 8'sd127;
    end
    if (quotient < -128) begin
      return -8'sd128;
    end
    return quotient[7:0];
  endfunction

  logic signed [7:0]              x_in_phase;
  logic signed [7:0]              x_quadrature;
  logic signed [7:0]              y_in_phase;
  logic signed [7:0]              y_quadrature;
  logic signed [ROTATE_WIDTH-1:0] x_in_phase_product;
  logic signed [ROTATE_WIDTH-1:0] x_quadrature_product;
  logic signed [ROTATE_WIDTH-1:0] y_in_phase_product;
  logic signed [ROTATE_WIDTH-1:0] y_quadrature_product;
  logic [SYMBOL_WIDTH-1:0]        rounded;

  assign x_in_phase = symbol[31:24];
  assign x_quadrature = symbol[23:16];
  assign y_in_phase = symbol[15:8];
  assign y_quadrature = symbol[7:0];

  // rotation by -theta
  always_ff @(posedge stage_clk[11]) begin
    x_in_phase_product <= x_in_phase * cosine + x_quadrature * sine;
    x_quadrature_product <= x_quadrature * cosine - x_in_phase * sine;
    y_in_phase_product <= y_in_phase * cosine + y_quadrature * sine;
    y_quadrature_product <= y_quadrature * cosine - y_in_phase * sine;
  end

  assign rounded[31:24] = round_saturate(x_in_phase_product);
  assign rounded[23:16] = round_saturate(x_quadrature_product);
  assign rounded[15:8] = round_saturate(y_in_phase_product);
  assign rounded[7:0] = round_saturate(y_quadrature_product);

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      rotated <= '0;
    end else if (stage_valid[11]) begin
      rotated <= rounded;
    end else begin
      rotated <= '0;
    end
  end

endmodule
