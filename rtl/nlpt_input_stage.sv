module nlpt_input_stage
  import nlpt_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic [LANES*SYMBOL_WIDTH-1:0]      sym_in_data,
  input  logic                               sym_in_valid,
  output logic [LANES*SYMBOL_WIDTH-1:0]      symbols,
  output logic                               valid,
  output logic [LANES-1:0][7:0]              coarse_power,
  output logic                               coarse_valid
);

  function automatic logic [5:0] msb_square(logic [7:0] component);
    logic [7:0] magnitude;
    logic [2:0] msbs;
    magnitude = component[7] ? 8'(-component) : component;
    msbs = 3'((magnitude[7] ? 8'd127 : magnitude) >> 4);
    return 6'(msbs * msbs);
  endfunction

  // input port registers
  always_ff @(posedge clk) begin
    symbols <= sym_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      coarse_valid <= 1'b0;
    end else begin
      valid <= sym_in_valid;
      coarse_valid <= valid;
    end
  end

  // coarse power per lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      coarse_power[lane] <= 8'(msb_square(symbols[SYMBOL_WIDTH*lane+24 +: 8]))
                          + 8'(msb_square(symbols[SYMBOL_WIDTH*lane+16 +: 8]))
                          + 8'(msb_square(symbols[SYMBOL_WIDTH*lane+8 +: 8]))
                          + 8'(msb_square(symbols[SYMBOL_WIDTH*lane +: 8]));
    end
  end

endmodule
