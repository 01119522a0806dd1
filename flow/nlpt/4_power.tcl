source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl

read_views $flavours $dont_use
read_macros
read_db $build_dir/3_scan_swap.odb
read_constraints $func_sdc
free_top_scan_enable $scan_enable

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# top rows: M1 and M2 rails, M5 straps
define_pdn_grid -name core -voltage_domains Core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap

# M8 and M9 mesh. The bumps land on M9, so the M9 straps are set off by a
# quarter pitch from the bump columns, which puts three straps of each net
# under every pad. The M9 straps run to the north and south edges, where
# they meet those of the abutted instances.
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]
set core_y [microns [[$block getCoreArea] yMin]]
add_pdn_stripe -grid core -layer M9 -width $mesh_width \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset [expr {fmod($bump_column - $mesh_pitch / 4 - $core_x, $mesh_pitch)}] -nets {VDD VSS} \
  -extend_to_boundary

# The channels between tiles are fed only from above, so the M8 straps
# follow the tile pitch: each channel lies centred between a VDD and a VSS
# strap, both of which cover it almost fully.
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nlpt_tile"} {
    lappend tile_rows [list [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]]]
  }
}
set tile_rows [lsort -real -index 0 $tile_rows]
set tile_pitch [expr {[lindex $tile_rows 1 0] - [lindex $tile_rows 0 0]}]
set channel_middle [expr {([lindex $tile_rows 0 1] + [lindex $tile_rows 1 0]) / 2}]
set m8_pitch [expr {$tile_pitch / $m8_straps_per_tile}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width \
  -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch \
  -offset [expr {fmod($channel_middle - $m8_pitch / 4 - $core_y, $m8_pitch)}] -nets {VDD VSS}
puts [format "mesh: M9 pitch %.3f um, M8 pitch %.3f um from the tile pitch %.3f um" $mesh_pitch $m8_pitch $tile_pitch]

# Stacked vias from the M5 straps to M8. Cut pitches keep the M6 to M8 vias
# apart as the deck wants, and a few rows of cuts keep the M6 landing pads
# under its 0.64 um limit across the wide straps.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: stacked vias from their M5 pins up to the M8 straps
define_pdn_grid -name tile -macro -cells nlpt_tile -voltage_domains Core -halo $tile_grid_halo
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows

# register files: M5 straps across their M4 rails, clear of the pins on the west edge
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains Core -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 {*}$sram_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_rows

pdngen -failed_via_report $build_dir/reports/4_power_vias.txt

# mesh straps and their vias too near the north and south edges
set low [expr {[[$block getDieArea] yMin] + [ord::microns_to_dbu $mesh_edge_clearance]}]
set high [expr {[[$block getDieArea] yMax] - [ord::microns_to_dbu $mesh_edge_clearance]}]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] >= $low && [$box yMax] <= $high} {
        continue
      }
      if {[$box isVia]} {
        set layer [[[$box getBlockVia] getBottomLayer] getName]
        set remove [expr {$layer in {M5 M6 M7 M8}}]
      } else {
        set remove [expr {[[$box getTechLayer] getName] in {M6 M7 M8}}]
      }
      if {$remove} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "mesh: $removed shapes within $mesh_edge_clearance um of the north or south edge removed"

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "the $net grid is not connected" }
}
check_supplies
check_top_constraints {*/SI}
report_stage 4_power
save_stage 4_power
