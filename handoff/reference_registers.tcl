# the register that the flow's SDC (SDC) counts each clock's port delays
# from on the routed top, with its arrival and the clock's mean at SS and FF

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

# at_mean_arrival keys its choice as CLOCK,PIN
foreach name [lsort [array names ::clock_arrival::chosen]] {
  set clock [string range $name 0 [string first , $name]-1]
  set pin $::clock_arrival::chosen($name)
  lassign [::clock_arrival::measure $clock] - arrivals means
  puts "reference $clock [get_full_name $pin]"
  foreach corner {SS FF} {
    puts [format "reference_arrival %s %s %.2f %.2f" $clock $corner \
      [sta::time_sta_ui [dict get $arrivals $pin $corner]] [sta::time_sta_ui [dict get $means $corner]]]
  }
}
puts reference_done
