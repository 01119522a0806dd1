module nlpt_delay_line
  import nlpt_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic [LANES*SYMBOL_WIDTH-1:0]       symbols,
  input  logic                                valid,
  output logic [LANES-1:0][SYMBOL_WIDTH-1:0]  tile_symbols,
  output logic                                tile_valid
);

  localparam int MEMORIES = LANES / 2;

  logic [5:0]               write_address;
  logic [5:0]               read_address;
  logic [DELAY_GROUPS:0]    valid_delay;

  // the read address trails the write address by DELAY_GROUPS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= 6'd0;
      read_address <= 6'(-DELAY_GROUPS);
    end else begin
      write_address <= write_address + 6'd1;
      read_address <= read_address + 6'd1;
    end
  end

  // valid beside the memories
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY_GROUPS-1:0], valid};
    end
  end

  assign tile_valid = valid_delay[DELAY_GROUPS];

  // two lanes per memory
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    logic [63:0] read_data;

    nlpt_sram_2p_64x64 u_sram (
      .clk           (clk),
      .write_address (write_address),
      .write_data    (symbols[64*memory +: 64]),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    assign tile_symbols[2*memory] = read_data[31:0];
    assign tile_symbols[2*memory+1] = read_data[63:32];
  end

endmodule
