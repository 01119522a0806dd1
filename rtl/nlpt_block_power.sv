module nlpt_block_power
  import nlpt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [LANES-1:0][7:0] coarse_power,
  input  logic                  coarse_valid,
  output logic [11:0]           block_power,
  output logic                  block_valid
);

  logic [7:0][8:0]  pair;
  logic [3:0][9:0]  quarter;
  logic [1:0][10:0] half;
  logic             pair_valid;
  logic             quarter_valid;
  logic             half_valid;

  // adder tree
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      pair[index] <= 9'(coarse_power[2*index]) + 9'(coarse_power[2*index+1]);
    end
    for (int index = 0; index < 4; index++) begin
      quarter[index] <= 10'(pair[2*index]) + 10'(pair[2*index+1]);
    end
    for (int index = 0; index < 2; index++) begin
      half[index] <= 11'(quarter[2*index]) + 11'(quarter[2*index+1]);
    end
    block_power <= 12'(half[0]) + 12'(half[1]);
  end

  // valid beside the tree
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      quarter_valid <= 1'b0;
      half_valid <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      pair_valid <= coarse_valid;
      quarter_valid <= pair_valid;
      half_valid <= quarter_valid;
      block_valid <= half_valid;
    end
  end

endmodule
