source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/nlpt_tile/settings.tcl

read_corner_views $flavours $dont_use $corners
read_db $build_dir/9_route.odb
set ::clock_tree_built 1
source $rc_file

# The routed tile is timed on extracted wires, read before the constraints.
# Each kind of miss is repaired in place and only the changed nets are
# routed again, so a clean tile passes through unchanged.
write_def $build_dir/9_route.def
extract_wires $build_dir/9_route.def $build_dir/9_route.spef
read_constraints $func_sdc
free_scan_enable $scan_enable
unset_dont_use $scan_flops
set misses [timing_misses]
puts "eco: misses on the routed tile: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

if {[llength $misses]} {
  global_route -start_incremental
  if {[llength [lsearch -all -inline -regexp $misses {slew|capacitance|fanout}]]} {
    repair_design
  }
  if {"setup" in $misses} {
    repair_timing -setup
  }
  if {"hold" in $misses} {
    repair_hold $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  global_connect
  set_thread_count [expr {min([thread_count], $route_threads)}]
  detailed_route -output_drc $build_dir/reports/10_eco_drc.rpt -verbose 1
  check_routing 10_eco

  write_def $build_dir/10_eco.def
  extract_wires $build_dir/10_eco.def $build_dir/10_eco.spef
  set left [timing_misses]
  puts "eco: misses after the repair: [expr {[llength $left] ? [join $left {, }] : {none}}]"
}

check_legal
check_scan_chain $scan_input $scan_output
check_supplies
check_constraints
report_stage 10_eco
save_stage 10_eco
