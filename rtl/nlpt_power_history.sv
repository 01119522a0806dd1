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

  // Each ring sums 15 entries of the history after the previous edge. The
  // partial sums are taken one edge earlier from entries one place nearer the
  // head, which the shift turns into the same entries, and the one entry they
  // cannot cover is added directly.
  for (genvar ring = 0; ring < 4; ring++) begin : g_ring
    localparam int BASE = (ring == 0) ? 45 : (ring == 1) ? 30 : (ring == 2) ? 14 : 0;
    localparam int DIRECT = (ring == 0) ? 60 : (ring == 1) ? 45 : (ring == 2) ? 29 : 0;

    logic [2:0][13:0]      partial;
    logic [2:0][13:0]      partial_next;
    logic [RING_WIDTH-1:0] sum;

    always_comb begin
      partial_next = '0;
      for (int index = 0; index < 14; index++) begin
        partial_next[index/5] += 14'(history[BASE+index]);
      end
    end

    always_ff @(posedge clk) begin
      partial <= partial_next;
      sum <= RING_WIDTH'(history[DIRECT]) + RING_WIDTH'(partial[0]) + RING_WIDTH'(partial[1]) + RING_WIDTH'(partial[2]);
    end

    assign ring_sums[ring] = sum;
  end

endmodule
