module nlpt_output_stage
  import nlpt_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic [LANES-1:0][SYMBOL_WIDTH-1:0] tile_symbols,
  input  logic [LANES-1:0]                   tile_valid,
  output logic [LANES*SYMBOL_WIDTH-1:0]      sym_out_data,
  output logic                               sym_out_valid
);

  // output port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      sym_out_data <= '0;
      sym_out_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        sym_out_data[SYMBOL_WIDTH*lane +: SYMBOL_WIDTH] <= tile_valid[lane] ? tile_symbols[lane] : '0;
      end
      sym_out_valid <= tile_valid[0];
    end
  end

endmodule
