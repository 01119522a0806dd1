source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl
source flow/nlpt/clock.tcl
source flow/nlpt/spares.tcl

read_top_corners
read_db $build_dir/9_clock_tree.odb
set ::clock_tree_built 1

# The constraints are read on the placement's wire estimate, ahead of the
# global route, whose routes follow the timing: read after it, they left
# setup 60 ps worse before repair and hold short after detailed routing.
top_wires
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
read_top_constraints $func_sdc
free_top_scan_enable $scan_enable
unset_dont_use $scan_flops
set_propagated_clock [all_clocks]
top_wires

# Global route. The congestion map of each round of its overflow removal
# goes to 10_congestion-ROUND.rpt, so that the first one shows where the
# demand crowds even when the last has no overflow.
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
foreach file [glob -nocomplain $build_dir/reports/10_congestion*.rpt] { file delete $file }
tee -file $build_dir/reports/10_congestion.txt [list global_route -verbose \
  -congestion_report_file $build_dir/reports/10_congestion.rpt -congestion_report_iter_step 1]
# The rounds' maps also stay in the database as markers, which the routing
# checks would count as violations: they go once written.
foreach category [[ord::get_db_block] getMarkerCategories] {
  if {[string match "Global route*" [$category getName]]} { odb::dbMarkerCategory_destroy $category }
}
estimate_parasitics -global_routing
report_stage 10_global_route_unrepaired

# repair on the global routes at SS and FF
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup
puts "spares set back to their cells: [keep_spare_cells $spare_flop $spare_inverter $spare_mix $spare_tie]"
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
global_connect
puts "global route repair: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"

estimate_parasitics -global_routing
check_legal
check_supplies
check_top_constraints [unread_inputs]
report_top_latency $build_dir/reports/10_clock_latency.txt $interfaces [clock_taps]
report_stage 10_global_route
save_stage 10_global_route
