source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl
source flow/nlpt/clock.tcl
source flow/nlpt/spares.tcl

read_top_corners
read_db $build_dir/routed.odb
set ::clock_tree_built 1
top_wires
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]

# The routed top is timed on the extraction of the routing stage, read
# before the constraints. Each kind of miss is repaired in place at SS and FF
# and only the changed nets are routed again, so a clean top passes through
# unchanged.
read_spef $build_dir/routed.spef
read_top_constraints $func_sdc
free_top_scan_enable $scan_enable
unset_dont_use $scan_flops
set_propagated_clock [all_clocks]
set misses [timing_misses]
# A scan chain's last flop can come to share its net with logic in the
# repairs after placement; its scan output then gets a port buffer here.
if {[llength [logic_ports {clk pclk} 1]]} {
  lappend misses ports
}
puts "eco: misses on the routed top: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
set before [llength [[ord::get_db_block] getInsts]]

if {[llength $misses]} {
  global_route -start_incremental
  if {"ports" in $misses} {
    buffer_logic_ports $port_buffer_cell {clk pclk} 1
  }
  if {[llength [lsearch -all -inline -regexp $misses {slew|capacitance|fanout}]]} {
    repair_design
  }
  if {"setup" in $misses} {
    repair_timing -setup
  }
  if {"hold" in $misses || "setup" in $misses} {
    puts "spares set back to their cells: [keep_spare_cells $spare_flop $spare_inverter $spare_mix $spare_tie]"
    repair_hold $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  global_connect
  set_thread_count [expr {min([thread_count], $route_threads)}]
  detailed_route -output_drc $build_dir/reports/12_eco_drc.rpt -verbose 1
}
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"

check_legal
check_supplies
save_stage 12_eco 1

# the result on a fresh extraction, written after the database
if {[llength $misses]} {
  extract_top_wires $build_dir/12_eco.def $build_dir/12_eco.spef
  set left [timing_misses]
  puts "eco: misses after the repair: [expr {[llength $left] ? [join $left {, }] : {none}}]"
}
check_top_constraints [unread_inputs]
report_stage 12_eco
