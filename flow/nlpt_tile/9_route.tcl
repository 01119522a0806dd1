source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/nlpt_tile/settings.tcl

read_corner_views $flavours $dont_use $corners
read_db $build_dir/8_cts.odb
set ::clock_tree_built 1

# constraints on the placement's wire estimate, ahead of the global route,
# whose routes follow the timing
source $rc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints $func_sdc
free_scan_enable $scan_enable
unset_dont_use $scan_flops

# global route, which stops on overflow
set_routing_layers -signal $signal_layers
tee -file $build_dir/reports/9_congestion.txt \
  [list global_route -congestion_report_file $build_dir/reports/9_congestion.rpt -verbose]

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
check_legal
report_stage 9_global_route

# detailed route
set_thread_count [expr {min([thread_count], $route_threads)}]
detailed_route -output_drc $build_dir/reports/9_route_drc.rpt -verbose 1

check_routing 9_route
check_scan_chain $scan_input $scan_output
check_supplies
check_constraints
save_stage 9_route
