source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl
source flow/nlpt/clock.tcl

read_top_corners
read_db $build_dir/9_clock_tree.odb
set ::clock_tree_built 1
read_top_constraints $func_sdc
free_top_scan_enable $scan_enable
unset_dont_use $scan_flops
set_propagated_clock [all_clocks]

# global route; the congestion report is written whether or not it overflows
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
tee -file $build_dir/reports/10_congestion.txt \
  [list global_route -congestion_report_file $build_dir/reports/10_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_stage 10_global_route_unrepaired

# repair on the global routes at SS and FF
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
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
