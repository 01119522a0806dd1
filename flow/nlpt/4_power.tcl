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

# M8 and M9 mesh under the bumps. Each bump feeds the grid at nine points
# 6 um apart across its pad, so straps of its own net run under each bump:
# VDD bumps land on M9 straps under the bump columns and VSS bumps on M8
# straps under the bump rows. The other net's straps lie halfway between.
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]
set core_y [microns [[$block getCoreArea] yMin]]
foreach {layer net centre origin} [list \
    M9 VDD $bump_column $core_x \
    M9 VSS [expr {$bump_column + $bump_pitch / 2}] $core_x \
    M8 VSS $bump_row $core_y \
    M8 VDD [expr {$bump_row + $bump_pitch / 2}] $core_y] {
  foreach shift $mesh_offsets {
    set offset [expr {$centre + $shift - $origin}]
    add_pdn_stripe -grid core -layer $layer -width $mesh_width -pitch $bump_pitch \
      -offset [expr {fmod($offset + 10 * $bump_pitch, $bump_pitch)}] -nets $net
  }
}

# A register file (28 um) can fall between two groups of one net, with no
# M8 of that net over it to reach its M5 straps. One M8 strap of each net
# in each gap between the groups keeps both nets within 20 um everywhere.
foreach {net offset} $mesh_fill {
  set offset [expr {$bump_row + $offset - $core_y}]
  add_pdn_stripe -grid core -layer M8 -width $fill_width -pitch $bump_pitch \
    -offset [expr {fmod($offset + 10 * $bump_pitch, $bump_pitch)}] -nets $net
}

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

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "the $net grid is not connected" }
}
check_supplies
check_top_constraints {*/SI}
report_stage 4_power
save_stage 4_power
