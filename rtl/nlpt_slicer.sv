module nlpt_slicer
  import nlpt_pkg::*;
(
  input  logic [13:13]            stage_clk,
  input  logic [SYMBOL_WIDTH-1:0] symbol,
  output logic signed [8:0]       error
);

  localparam int TERM_WIDTH = 11;
  localparam int ERROR_SUM_WIDTH = 12;

  // decision levels -96, -32, 32, 96 in units of 32
  function automatic logic signed [2:0] decide(input logic signed [7:0] value);
    if (value >= 64) begin
      return 3'sd3;
    end
    if (value >= 0) begin
      return 3'sd1;
    end
    if (value > -64) begin
      return -3'sd1;
    end
    return -3'sd3;
  endfunction

  logic signed [7:0]                 x_in_phase;
  logic signed [7:0]                 x_quadrature;
  logic signed [7:0]                 y_in_phase;
  logic signed [7:0]                 y_quadrature;
  logic signed [TERM_WIDTH-1:0]      x_cross;
  logic signed [TERM_WIDTH-1:0]      x_dot;
  logic signed [TERM_WIDTH-1:0]      y_cross;
  logic signed [TERM_WIDTH-1:0]      y_dot;
  logic signed [ERROR_SUM_WIDTH-1:0] error_sum;

  assign x_in_phase = symbol[31:24];
  assign x_quadrature = symbol[23:16];
  assign y_in_phase = symbol[15:8];
  assign y_quadrature = symbol[7:0];

  assign x_cross = x_quadrature * decide(x_in_phase);
  assign x_dot = x_in_phase * decide(x_quadrature);
  assign y_cross = y_quadrature * decide(y_in_phase);
  assign y_dot = y_in_phase * decide(y_quadrature);

  // the factor 32 of the levels is folded into the shift, 8 - 5 = 3
  assign error_sum = ERROR_SUM_WIDTH'(x_cross) - ERROR_SUM_WIDTH'(x_dot) + ERROR_SUM_WIDTH'(y_cross) - ERROR_SUM_WIDTH'(y_dot);

  always_ff @(posedge stage_clk[13]) begin
    error <= 9'(error_sum >>> 3);
  end

endmodule
