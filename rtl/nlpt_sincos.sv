module nlpt_sincos
  import nlpt_sincos_pkg::*;
(
  input  logic [10:9]        stage_clk,
  input  logic [11:0]        theta,
  output logic signed [10:0] sine,
  output logic signed [10:0] cosine
);

  logic [1:0]  quadrant;
  logic [9:0]  offset;
  logic [10:0] rising_index;
  logic [10:0] falling_index;
  logic [10:0] sine_index;
  logic [10:0] cosine_index;
  logic [9:0]  sine_magnitude;
  logic [9:0]  cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  // quarter-wave addressing, cosine a quadrant ahead of sine
  assign quadrant = theta[11:10];
  assign offset = theta[9:0];
  assign rising_index = {1'b0, offset};
  assign falling_index = 11'd1024 - rising_index;
  assign sine_index = quadrant[0] ? falling_index : rising_index;
  assign cosine_index = quadrant[0] ? rising_index : falling_index;

  always_ff @(posedge stage_clk[9]) begin
    sine_magnitude <= QUARTER_SINE[sine_index];
    cosine_magnitude <= QUARTER_SINE[cosine_index];
    sine_negative <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
  end

  always_ff @(posedge stage_clk[10]) begin
    sine <= sine_negative ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
    cosine <= cosine_negative ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
  end

endmodule
