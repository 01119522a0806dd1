source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl
source flow/nlpt/clock.tcl

read_top_corners
read_db $build_dir/10_global_route.odb
set ::clock_tree_built 1

# constraints on the global routes, which the router follows
top_wires
estimate_parasitics -global_routing
read_top_constraints $func_sdc
free_top_scan_enable $scan_enable
unset_dont_use $scan_flops
set_propagated_clock [all_clocks]

# detailed route on the saved guides, with a pinned count of threads
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
set_thread_count [expr {min([thread_count], $route_threads)}]
detailed_route -output_drc $build_dir/reports/11_route_drc.rpt -verbose 1
check_supplies

# The database is written before the extraction, which drops the router's
# patches; the ECO stage times the routed top on this extraction.
save_stage routed 1
extract_top_wires $build_dir/routed.def $build_dir/routed.spef
check_top_constraints [unread_inputs]
report_top_latency $build_dir/reports/11_clock_latency.txt $interfaces [clock_taps]
report_stage 11_detail_route
