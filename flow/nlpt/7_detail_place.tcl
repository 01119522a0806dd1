source flow/common/stage.tcl
source flow/nlpt/spares.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl

read_views $flavours $dont_use
read_macros
read_db $build_dir/6_scan_stitch.odb
read_constraints $func_sdc
top_wire_rc
free_top_scan_enable $scan_enable
unset_dont_use $scan_flops

# repair at the slow corner with ideal clocks, then legalize
buffer_logic_ports $port_buffer_cell {clk pclk}
scan_enable_tree $scan_enable $scan_spine_cell $scan_branch_cell $scan_tree_step $scan_tree_square $scan_branch_loads
estimate_parasitics -placement
repair_design
repair_timing -setup
foreach driver $repeater_lines {
  repeater_line $driver $repeater_cell $repeater_step
}
estimate_parasitics -placement
repair_timing -setup
puts "spares set back to their cells: [keep_spare_cells $spare_flop $spare_inverter $spare_mix $spare_tie]"
detailed_placement

# spare groups for registers moved past the bound, then every group held
lassign [repair_split_cover $spare_flop_bound $spare_gate_bound $spare_flop_radius $spare_gate_radius \
  $spare_flop $spare_flop_count $spare_inverter $spare_mix $spare_tie] flop_groups gate_groups
puts "spares: $flop_groups flop groups, $gate_groups gate groups added"
detailed_placement
hold_spares
global_connect

estimate_parasitics -placement
check_legal
check_supplies
check_top_constraints
report_stage placed

# figures of the placed top: its own cells, without taps, and its timing
set block [ord::get_db_block]
set cells 0
set spares 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    incr cells
    incr spares [string match spare_* [$inst getName]]
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set figures [open $build_dir/reports/placed_figures.txt w]
puts $figures [format "cells %d" $cells]
puts $figures [format "spare_cells %d" $spares]
puts $figures [format "spare_share_pct %.2f" [expr {100.0 * $spares / $cells}]]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "core_area_um2 %.1f" $core_area]
puts $figures [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $figures [format "free_area_utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $figures [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $figures

save_stage placed 1
