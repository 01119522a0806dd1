# worst slack of the routed top by port group at SS and FF, under the SDC
# named by SDC; prints 'sdc_slack CORNER GROUP SETUP HOLD' lines

source flow/common/platform.tcl
if {![info exists ::env(TILE_VIEWS)]} {
  set ::env(TILE_VIEWS) build/nlpt_tile/abstract
}
source flow/nlpt/settings.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $corner {LVT RVT SLVT}] [macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design nlpt
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
  puts "sdc_reference [string map {, { }} $name]"
}

set groups {
  symbols_in  -from {sym_in_*}
  symbols_out -to   {sym_out_*}
  powers_in   -from {north_pwr_in* south_pwr_in*}
  powers_out  -to   {north_pwr_out* south_pwr_out*}
  apb_in      -from {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb_out     -to   {apb_prdata* apb_pready apb_pslverr}
  scan_in     -from {scan_in* scan_en}
  scan_out    -to   {scan_out*}
  resets      -from {rst_n presetn}
}

proc worst {corner side args} {
  set slacks [lmap path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  if {![llength $slacks]} { return none }
  format %.2f [tcl::mathfunc::min {*}$slacks]
}

foreach corner {SS FF} {
  foreach {group direction ports} $groups {
    set options [list $direction [get_ports $ports]]
    puts "sdc_slack $corner $group [worst $corner max {*}$options] [worst $corner min {*}$options]"
  }
  puts [format "sdc_slack %s all %.2f %.2f" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
