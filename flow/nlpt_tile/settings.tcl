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

# floorplan
# The tile's width is the top's column. Its height was fixed from the first
# synthesis at N = 9: 2,472 um2 of cells with every flop counted as its scan
# twin, at 58%, need 4,262 um2 of core, which is 100 rows of 158.868 um. With
# 0.54 um of margin all round the die is 160.000 x 28.080 um. The floorplan
# stops if a later netlist fills more than 62% of that core.
set utilization 0.58
set max_utilization 0.62
set die_width 160.000
set core_margin 0.540
set core_rows 100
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

# timing model
# the tile's clock insertion that the top's tree is balanced to
set planned_insertion 130
