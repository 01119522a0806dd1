module nlpt_power_exchange
  import nlpt_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                reset,
  input  logic                                                tile_valid,
  input  logic [LANES-1:0][POWER_WIDTH-1:0]                   tile_power,
  input  logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0]            north_pwr_in,
  input  logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0]            south_pwr_in,
  output logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0]            north_pwr_out,
  output logic [POWER_WIDTH*SHORT_HALF_LENGTH-1:0]            south_pwr_out,
  output logic [LANES-1:0][POWER_WIDTH*SHORT_HALF_LENGTH-1:0] tile_north,
  output logic [LANES-1:0][POWER_WIDTH*SHORT_HALF_LENGTH-1:0] tile_south
);

  localparam int N = SHORT_HALF_LENGTH;

  logic [LANES-1:0][POWER_WIDTH-1:0]   first_stage;
  logic [LANES-1:0][POWER_WIDTH-1:0]   aligned;
  logic [N-1:0][POWER_WIDTH-1:0]       north_in;
  logic [N-1:0][POWER_WIDTH-1:0]       south_in;
  logic [2:0]                          valid_delay;

  // alignment registers
  always_ff @(posedge clk) begin
    first_stage <= tile_power;
    aligned <= first_stage;
  end

  // The tiles' power registers have no reset. The port registers use a valid
  // of their own, so that a group lost to a reset at T0+2 leaves as zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], tile_valid};
    end
  end

  // neighbor port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      north_pwr_out <= '0;
      south_pwr_out <= '0;
    end else begin
      for (int field = 0; field < N; field++) begin
        north_pwr_out[POWER_WIDTH*field +: POWER_WIDTH] <= valid_delay[2] ? tile_power[field] : '0;
        south_pwr_out[POWER_WIDTH*field +: POWER_WIDTH] <= valid_delay[2] ? tile_power[LANES-N+field] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    north_in <= north_pwr_in;
    south_in <= south_pwr_in;
  end

  // window inputs of each tile
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar field = 0; field < N; field++) begin : g_field
      if (lane - N + field >= 0) begin : g_north_inside
        assign tile_north[lane][POWER_WIDTH*field +: POWER_WIDTH] = aligned[lane-N+field];
      end else begin : g_north_outside
        assign tile_north[lane][POWER_WIDTH*field +: POWER_WIDTH] = north_in[lane+field];
      end

      if (lane + 1 + field < LANES) begin : g_south_inside
        assign tile_south[lane][POWER_WIDTH*field +: POWER_WIDTH] = aligned[lane+1+field];
      end else begin : g_south_outside
        assign tile_south[lane][POWER_WIDTH*field +: POWER_WIDTH] = south_in[lane+1+field-LANES];
      end
    end
  end

endmodule
