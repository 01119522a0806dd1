module nlpt_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= ~reset_n;
    reset <= meta;
  end

endmodule
