# nlpt_tile, by stage

set design nlpt_tile
set func_sdc constraints/nlpt_tile_func.sdc
set shift_sdc constraints/nlpt_tile_shift.sdc

# cells
# SLVT only if timing needs it, then for at most 28% of the cells
set flavours {LVT RVT}
# the kit's slowest sizes, flops without a scan twin, scan flops and clock
# gates, which only the scan swap and the RTL may place
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
# scan flops, which repair may size and swap once the tree is built
set scan_flops {SDF*}
# the kit's hold buffers, for hold repair only
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# floorplan
# The tile is narrow so that the top comes out about 1:4. The top is the tile
# width plus 33 um of west and east strips wide, and 16 times the tile height
# plus a 5.4 um channel, plus about 41 um of north strip, south block and
# margins, tall. At 160 x 28.08 um that gave 193 x 580 um (1:3). With the
# tile's core held at 58% of 2,472 um2 of cells (every flop counted as its
# scan twin), a die 132 um wide has 2,424 sites of core and needs 121 rows,
# so the tile is 132.000 x 33.750 um and the top 165 x 667 um (1:4.0). The
# floorplan stops if a later netlist fills more than 62% of that core.
set utilization 0.58
set max_utilization 0.62
set die_width 132.000
set core_margin 0.540
set core_rows 121
set signal_layers M2-M5
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins: group, edge, layer, first and last place along the edge as shares of
# its length, from west to east and from south to north
# chain_in and chain_out share their places, so that each field crosses the
# channel straight into the tile below, and pwr_out leaves beside pwr_south
# for the alignment registers in the channel to the south.
set pin_table {
  sym_in     west  M4 0.05 0.90
  valid_in   west  M4 0.95 0.95
  sym_out    east  M4 0.05 0.90
  valid_out  east  M4 0.95 0.95
  pwr_north  north M5 0.02 0.16
  taps       north M5 0.17 0.38
  long_term  north M5 0.39 0.45
  tile_reset north M5 0.48 0.48
  scan_en    north M5 0.49 0.49
  clk        north M5 0.50 0.50
  scan_in    north M5 0.51 0.51
  ring_sums  north M5 0.54 0.63
  chain_in   north M5 0.64 0.98
  pwr_out    south M5 0.02 0.04
  pwr_south  south M5 0.05 0.20
  scan_out   south M5 0.51 0.51
  chain_out  south M5 0.64 0.98
}

# spares
# Groups of two scan flops and the common gates in two drive strengths, the
# two-input mux as AO22 with the group's inverter on its select, since the
# kit has no mux cell. LVT, since a swap of flavour changes the base layers.
# A group lies within 27 um of every register on its clock once placed, and
# registers that repair and legalisation move past 28 um get a group of
# their own, which leaves 2 um of the 30 um bound to the later stages.
set spare_radius 27
set spare_bound 28
set spare_flops {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L}
set spare_mix {
  inv  INVx1_ASAP7_75t_L    INVx2_ASAP7_75t_L
  buf  BUFx2_ASAP7_75t_L    BUFx4_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L  NAND2x2_ASAP7_75t_L
  nor  NOR2x1_ASAP7_75t_L   NOR2x2_ASAP7_75t_L
  aoi  AOI21xp5_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  oai  OAI21xp5_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  xor  XOR2x1_ASAP7_75t_L   XOR2x2_ASAP7_75t_L
  mux  AO22x1_ASAP7_75t_L   AO22x2_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# scan
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out

# power grid
set rail_width 0.018
set m3_strap {-width 0.090 -spacing 0.126 -pitch 5.400 -offset 2.700}
set m5_strap {-width 0.216 -spacing 0.120 -pitch 5.400 -offset 1.000}

# placement
set place_density 0.65

# clock tree
# LVT buffers, with the clock gates taken from the RTL's x1 to LVT x4, which
# saves about 25 ps of insertion. Leaves drive up to 64 registers at a slew
# of 60 ps at SS. A skew bound of 30 ps costs one level less than 20 ps, and
# about 25 ps less insertion.
set corners {slow SS fast FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root BUFx24_ASAP7_75t_L
set clock_gate ICGx4_ASAP7_75t_L
set clock_leaf_size 64
set clock_buffer_distance 100
set clock_slew 60
set clock_skew 30

# timing repair after the tree, at SS and FF together
# Flat timing of a top can read hold inside a block 4 to 6 ps worse than the
# block alone, so hold is repaired to 10 ps. Detailed routing took about 6 ps
# of the hold slack that the global routes gave, so the repair on them aims
# at 14 ps.
set hold_margin 10
set route_hold_margin 14

# routing
# The top routes beside the tile, so detailed routing takes at most 8 threads.
set route_threads 8

# fill, in each flavour so that a gap takes that of its neighbours
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
