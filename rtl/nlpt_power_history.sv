module nlpt_power_history
  import nlpt_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [11:0]               block_power,
  input  logic                      block_valid,
  output logic [3:0][RING_WIDTH-1:0] ring_sums
);

  localparam int DEPTH = 61;

  // history[i] after edge t holds the block power that entered at edge t-i
  logic [DEPTH-1:0][11:0] history;

  always_ff @(posedge clk) begin
    if (reset) begin
      history <= '0;
    end else begin
      history[0] <= block_valid ? block_power : 12'd0;
      history[DEPTH-1:1] <= history[DEPTH-2:0];
    end
  end

  // Each ring is a direct sum of 15 entries of the history after the previous
  // edge, built as a tree of three-input adders over three edges. A register
  // that adds entries a to b holds, one edge later, the sum of entries a+1 to
  // b+1, since the history has shifted meanwhile, so the lower levels read
  // entries one or two places nearer the head. R0 is mirrored so that it
  // reads the last entry directly.
  for (genvar ring = 0; ring < 4; ring++) begin : g_ring
    localparam int FIRST = (ring == 0) ? 46 : (ring == 1) ? 31 : (ring == 2) ? 15 : 0;
    localparam bit MIRRORED = ring == 0;
    localparam int FINAL_ENTRY = MIRRORED ? FIRST + 14 : FIRST;
    localparam int MIDDLE_ENTRY_0 = MIRRORED ? FIRST + 5 : FIRST;
    localparam int MIDDLE_ENTRY_1 = MIRRORED ? FIRST + 12 : FIRST + 7;
    localparam int LOW_BASE_0 = MIRRORED ? FIRST - 2 : FIRST;
    localparam int LOW_BASE_1 = LOW_BASE_0 + 3;
    localparam int LOW_BASE_2 = LOW_BASE_0 + 7;
    localparam int LOW_BASE_3 = LOW_BASE_0 + 10;

    logic [3:0][13:0]      low;
    logic [1:0][14:0]      middle;
    logic [RING_WIDTH-1:0] sum;

    always_ff @(posedge clk) begin
      low[0] <= 14'(history[LOW_BASE_0]) + 14'(history[LOW_BASE_0+1]) + 14'(history[LOW_BASE_0+2]);
      low[1] <= 14'(history[LOW_BASE_1]) + 14'(history[LOW_BASE_1+1]) + 14'(history[LOW_BASE_1+2]);
      low[2] <= 14'(history[LOW_BASE_2]) + 14'(history[LOW_BASE_2+1]) + 14'(history[LOW_BASE_2+2]);
      low[3] <= 14'(history[LOW_BASE_3]) + 14'(history[LOW_BASE_3+1]) + 14'(history[LOW_BASE_3+2]);
      middle[0] <= 15'(history[MIDDLE_ENTRY_0]) + 15'(low[0]) + 15'(low[1]);
      middle[1] <= 15'(history[MIDDLE_ENTRY_1]) + 15'(low[2]) + 15'(low[3]);
      sum <= RING_WIDTH'(history[FINAL_ENTRY]) + RING_WIDTH'(middle[0]) + RING_WIDTH'(middle[1]);
    end

    assign ring_sums[ring] = sum;
  end

endmodule
