# nlpt, by stage

set design nlpt
set func_sdc constraints/nlpt_func.sdc
set shift_sdc constraints/nlpt_shift.sdc

# cells, as in the tile
set flavours {LVT RVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
# scan flops that repair may size once they are placed
set scan_flops {SDF*}
# the kit's hold buffers, for hold repair only
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# macros: the tile's placed abstract and the kit's register file
set tile_views $::env(TILE_VIEWS)
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef $tile_views/nlpt_tile.lef]
proc macro_libs {corner} {
  list $::tile_views/nlpt_tile_$corner.lib $::platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

# floorplan, in um: strips round the tile column and channels between tiles
set west_strip 25.0
set east_strip 8.0
set north_strip 6.0
set south_block 35.0
set channel 5.4
set m4_pitch 0.048
set m5_pitch 0.048
set core_margin 0.540
set sram_gap 2.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set signal_layers M2-M7
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_depth 0.384
# north_pwr_in[i] lies this far east of north_pwr_out[i], and so on the south edge
set pair_offset 0.480

# spares
# Flop groups of one scan flop with an inverter for its output and a tie,
# within 27 um of every register on their clock, and gate groups of the
# common gates in two strengths with a tie, within 56 um of every register
# (specification, Spare cells). The mux is an AO22. LVT, since a swap of
# flavour changes the base layers. Registers that repair and legalisation
# move past 28 um of a flop or 58 um of a gate group get a group of their
# own, which leaves 2 um of the 30 and 60 um bounds to the later stages.
set spare_flop_radius 27
set spare_flop_bound 28
set spare_gate_radius 56
set spare_gate_bound 58
set spare_flop SDFHx1_ASAP7_75t_L
# pclk's few groups lie far apart, so each holds a second flop
set spare_flop_count {clk 1 pclk 2}
set spare_inverter INVx1_ASAP7_75t_L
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
set scan_chains 9
# the scan enable's planned tree: repeaters every 80 um up the column, and a
# branch buffer for each 25 um square of flops, at most 32 SE pins a branch
set scan_spine_cell BUFx16f_ASAP7_75t_L
set scan_branch_cell BUFx6f_ASAP7_75t_L
set scan_tree_step 80.0
set scan_tree_square 25.0
set scan_branch_loads 32

# power grid: bumps of 16 um on a 50 um pitch, columns from 22.5 um and rows
# from 25 um, VDD and VSS alternating along both
set bump_pitch 50.0
set bump_column 22.5
set bump_row 25.0
set bump_point_pitch 6.0
set rail_width 0.018
# M8 and M9 carry no signals, so both are filled with straps at their
# widest (2 um), the two nets alternating. On M9 each net's straps are 6.25 um
# apart, eight to a bump pitch, so that every bump's pad lies over the same
# straps; on M8 they are six to a tile pitch. Straps closer than
# the edge clearance to the north and south edges are taken out again, with
# their vias, to keep the stacks clear of the M5 pins there.
set mesh_width 2.0
set mesh_pitch 6.25
set m8_straps_per_tile 6
set mesh_edge_clearance 0.7
set stack_rows 4
# The rows west of the register files end 1.08 um short of them, so the
# pattern is set for a VSS strap 0.4 um and a VDD strap 3.1 um inside that end.
set m5_strap {-width 0.120 -spacing 2.580 -pitch 5.400 -offset 1.848 -starts_with GROUND}
# wide M5 straps over the register files, four of each net across the
# 8.36 um, for the 7.6 mW that each draws from its M4 rails
set sram_m5_strap {-width 0.504 -spacing 0.360 -pitch 1.728 -offset 1.200}
set tile_grid_halo 0.3
set sram_grid_halo 0.2

# placement
set place_density 0.55

set port_buffer_cell BUFx2_ASAP7_75t_L

# the reset tree's root, whose level-1 registers lie up the whole column
set repeater_lines {compute_reset_root*}
set repeater_cell BUFx12f_ASAP7_75t_L
set repeater_step 80.0

# port registers by interface, for the clock latency reports
set interfaces {
  symbols_in   {sym_in_*}
  symbols_out  {sym_out_*}
  north_powers {north_pwr_*}
  south_powers {south_pwr_*}
  apb          {apb_*}
}

# clock tree
# LVT trunk and spine on M6 and M7, a repeater every trunk_step um of trunk
set trunk_cell_clock BUFx16f_ASAP7_75t_L
set spine_cell_clock BUFx24_ASAP7_75t_L
set trunk_step 150.0
set trunk_rise 2.0
set trunk_layers {M6 M7}
# taps, their sizes and delay cells for the rows, and the trees below them
set tap_cell_clock BUFx12f_ASAP7_75t_L
set tap_cells_clock {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set row_delay_cell BUFx4_ASAP7_75t_L
set row_delay_limit 3
set tree_cells_clock {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew 40
set clock_skew 20
# drivers of the tiles' and register files' clock pins, and how many nets
# above a tap (or, for the register files, above the nearest register) they
# and the clock gates may hang on
set tile_drivers_clock {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set sram_drivers_clock {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set sram_driver_offset 1.5
set tile_reach 1
set gate_reach 3
set sram_reach 0
# The port registers aim at the middle of their 450 to 590 ps window at SS.
# Delay cells after the clock pins bring clk there and pclk to clk's mean.
set clock_latency_target 520
set clock_delay_cell BUFx12f_ASAP7_75t_L
set clock_delay_step 25
set clock_delay_limit 8
set pclk_delay_cell BUFx4_ASAP7_75t_L
set pclk_delay_step 25
set pclk_delay_limit 40
# Wires while the tree is built, in kilohm and fF per um, as the routed
# top's extraction gave its clock nets; the platform's values gave the taps
# 100 ps later. Repairs after the tree estimate clock wires on M5.
set clock_wire_rc {0.012 0.12}
set clock_estimate_layer M5
# Signal wires before global routing, in kilohm and fF per um: the kit's
# layer values weighted by the routed top's wire length on each layer (M2 5%,
# M3 14%, M4 10%, M5 10%, M6 9%, M7 48%). The platform's mean (0.032 and
# 0.173) is fit to blocks routed on the lower layers, and had repair chain
# buffers about 35 um apart on the top's long nets, which route on M7.
set signal_wire_rc {0.0190 0.158}
set hold_margin 10

# routing, fill and extraction
set route_threads 8
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set rc_rules $platform_dir/rcx_patterns.rules

# Registers placed by lane: the first pattern that a register's name matches
# gives its box, with the lane taken from the bit index where the box has one.
#   west LANE    west strip beside tile LANE, between the pins and the register files
#   east LANE    east strip beside tile LANE
#   below LANE   west quarter of the channel south of tile LANE, at its power pins
#   above LANE   middle of the channel north of tile LANE, at its clock and reset pins
#   centre       channel between tiles 7 and 8, at the tap, L and ring sum pins
#   north        north strip
#   south        south block, for the south port registers
set lane_rules {
  {^u_input_stage\.symbols\[(\d+)\]}          west   {$bit / 32}
  {^u_input_stage\.coarse_power\[(\d+)\]}     west   {$bit / 8}
  {^u_block_power\.pair\[(\d+)\]}             west   {2 * ($bit / 9)}
  {^u_output_stage\.sym_out_data\[(\d+)\]}    east   {$bit / 32}
  {^u_power_exchange\.first_stage\[(\d+)\]}   below  {$bit / 10}
  {^u_power_exchange\.aligned\[(\d+)\]}       below  {$bit / 10}
  {^tile_reset\[(\d+)\]}                      above  {$bit}
  {^u_power_exchange\.north_}                 north  {}
  {^u_lms\.taps_center\[}                     centre {}
  {^u_lms\.long_term\[}                       centre {}
  {^u_lms\.ring_delay\[(6[4-9]\d|70[0-3])\]}   centre {}
  {^u_power_exchange\.south_}                 south  {}
}
