source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl
source flow/nlpt/clock.tcl
source flow/nlpt/spares.tcl

read_top_corners
read_db $build_dir/placed.odb
read_top_constraints $func_sdc
free_top_scan_enable $scan_enable
unset_dont_use $scan_flops
# While the tree is built and balanced, every wire is estimated at the
# values that the routed top's extraction gave its clock nets. The
# platform's values come back for the repairs.
set_wire_rc -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]
set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set tiles [tile_insts]
set column_y [microns [[[dict get $tiles 15] getBBox] yMin]]
set channel [microns [expr {[[[dict get $tiles 0] getBBox] yMin] - [[[dict get $tiles 1] getBBox] yMax]}]]

# The tiles' and register files' clock pins come off the clock before the
# tree is built, which would else give them a macro tree of their own; they
# go back on once the register tree stands, where its arrival matches.
foreach inst [concat [dict values $tiles] [dict values [sram_insts]]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clk_net} { $iterm disconnect }
  }
}

# taps: one for each tile in the channel north of it, and one for the south block
lassign [tap_places] spine_x tap_ys
set south_y [expr {($core_margin + $column_y - $channel) / 2}]
dict set tap_ys south $south_y
set taps {}
set tap_nets {}
dict for {key y} $tap_ys {
  set tap [place_buffer clock_tap_$key $tap_cell_clock $spine_x $y]
  dict set taps $key $tap
  dict set tap_nets $key [driven_net $tap]
}

# each register and clock gate goes to the tap nearest it in y
set row_of {}
foreach iterm [clock_loads $pclk_net] {
  dict set row_of [[$iterm getInst] getName] pclk
}
foreach iterm [clock_loads $clk_net] {
  lassign [pin_centre $iterm] x y
  set key [nearest_tap $y $tap_ys]
  $iterm disconnect
  $iterm connect [dict get $tap_nets $key]
  dict set row_of [[$iterm getInst] getName] $key
}

# spine: a binary tree of buffers over the centre line from the column
# centre; the south block's tap hangs on the node that feeds lane 15
set spine_cells {}
proc build_spine {node input_net} {
  global spine_x taps spine_cell_clock spine_cells
  if {[llength $node] == 1} {
    [input_of [dict get $taps $node]] connect $input_net
    if {$node == 15} { [input_of [dict get $taps south]] connect $input_net }
    return
  }
  lassign $node y first second
  set buffer [place_buffer clock_spine_[llength $spine_cells] $spine_cell_clock $spine_x $y]
  lappend spine_cells $buffer
  [input_of $buffer] connect $input_net
  set net [driven_net $buffer]
  build_spine $first $net
  build_spine $second $net
}
set lane_ys [dict remove $tap_ys south]
set spine [spine_tree [lsort -integer [dict keys $lane_ys]] $lane_ys]
set root_net [new_net clock_spine_root]
build_spine $spine $root_net
set root_y [lindex $spine 0]

# trunk: from the clock pin east along the south block to the centre line,
# then north over it to the spine's root, with a repeater every trunk_step um
lassign [pin_centre [$block findBTerm clk]] pin_x pin_y
set trunk_y [expr {$pin_y + $trunk_rise}]
set across [expr {abs($spine_x - $pin_x)}]
set length [expr {$across + $root_y - $trunk_y}]
set count [expr {max(1, int(ceil($length / $trunk_step)))}]
set net $clk_net
set trunk_cells {}
for {set k 0} {$k < $count} {incr k} {
  set along [expr {$k * $length / $count}]
  if {$along <= $across} {
    set x [expr {$pin_x + ($spine_x > $pin_x ? $along : -$along)}]
    set y $trunk_y
  } else {
    set x $spine_x
    set y [nearest_channel [expr {$trunk_y + $along - $across}] $lane_ys]
  }
  set buffer [place_buffer clock_trunk_$k $trunk_cell_clock $x $y]
  lappend trunk_cells $buffer
  [input_of $buffer] connect $net
  set net [driven_net $buffer]
}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
  $iterm connect $net
}
odb::dbNet_destroy $root_net
puts [format "clock trunk: %d repeaters over %.0f um; spine: %d nodes; taps: %d" \
  [llength $trunk_cells] $length [llength $spine_cells] [dict size $taps]]

# Trunk and spine at twice the spacing on their own layers. The kit's table
# of widths on M6 and M7 has no width between the least (0.032 um) and
# 0.160 um, so the router tapers a double-width rule to the least width and
# drops it; the spacing alone it keeps.
set ndr_layers [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] :]
create_ndr -name clock_trunk -spacing [list $ndr_layers *2]
foreach net [concat [list $clk_net] [lmap inst [concat $trunk_cells $spine_cells] { [output_of $inst] getNet }]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal $signal_layers -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]

# register trees below the taps, behind the clock gates and on pclk
set tree_nets [lmap net [dict values $tap_nets] { $net getName }]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [$pclk_net getName]
# The tree builder buffers long clock wires wherever it finds them, the
# spine's too, so the trunk and spine keep their cells and nets as built.
set_dont_touch [concat $trunk_cells $spine_cells [dict values $taps]]
# The nets share their drivers' names, which set_dont_touch takes for the
# cells, so the nets are marked in the database.
set spine_nets [concat [list $clk_net] [lmap inst [concat $trunk_cells $spine_cells] { [output_of $inst] getNet }]]
foreach net $spine_nets { $net setDoNotTouch 1 }
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_cells_clock {*}[tool_options clock_tree]
unset_dont_touch [concat $trunk_cells $spine_cells [dict values $taps]]
foreach net $spine_nets { $net setDoNotTouch 0 }
estimate_parasitics -placement

# register clock pins of a row (a tap or pclk), through the tree's buffers
# and clock gates
proc row_pins {key} {
  set pins {}
  foreach {name row} $::row_of {
    if {$row ne $key} continue
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pins {*}[net_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^BUF} $master]} {
      lappend pins {*}[net_sinks [[output_of $inst] getNet]]
    } else {
      lappend pins [$inst findITerm CLK]
    }
  }
  return $pins
}

proc row_mean {key corner} {
  mean [lmap pin [row_pins $key] { arrival $pin $corner }]
}

# nets from a tree net up to the tap's output, and reach nets further up
proc tree_nets_up {net key reach} {
  set nets {}
  set above -1
  foreach up [upstream_nets $net] {
    lappend nets $up
    if {$up eq [[output_of [dict get $::taps $key]] getNet]} { set above 0 }
    if {$above >= 0 && [incr above] > $reach} break
  }
  return $nets
}

proc plain_row_mean {key corner} {
  set gated {}
  foreach gate $::gates {
    lappend gated {*}[net_sinks [[$gate findITerm GCLK] getNet]]
  }
  mean [lmap pin [row_pins $key] { expr {$pin in $gated ? [continue] : [arrival $pin $corner]} }]
}

# Tiles: a driver in the channel for each clock pin, beside the tap and on
# the same spine net, so that no long branch hangs on the spine. The tile's
# registers, at its pin plus its own insertion, then set the latest time
# that the rows below must reach.
dict for {lane tile} $tiles {
  set driver [place_buffer clock_tile_$lane [lindex $tile_drivers_clock 0] $spine_x [dict get $tap_ys $lane]]
  [input_of $driver] connect [[input_of [dict get $taps $lane]] getNet]
  [output_of $driver] connect [new_net clock_tile_${lane}_y]
  [$tile findITerm clk] connect [[output_of $driver] getNet]
}
estimate_parasitics -placement
proc tile_latency {lane corner tag} {
  set pin [[dict get $::tiles $lane] findITerm clk]
  expr {[arrival $pin $corner] + [tile_insertion $tag [pin_slew $pin $corner]]}
}

# Rows: the register trees below the taps differ in depth with their sinks,
# so each tap gets the size, and up to row_delay_limit delay cells behind
# it, that bring its row nearest the latest of the rows and the tiles at SS.
# The clock gates' registers are balanced to their rows below.
set target [tcl::mathfunc::max {*}[lmap key [dict keys $taps] { plain_row_mean $key slow }] \
  {*}[lmap lane [dict keys $tiles] { tile_latency $lane slow SS }]]
dict for {key tap} $taps {
  set net [[output_of $tap] getNet]
  set added {}
  set best ""
  for {set extra 0} {$extra <= $row_delay_limit} {incr extra} {
    if {$extra} {
      lappend added {*}[delay_chain $net clock_row_${key}_$extra $row_delay_cell 1 {*}[pin_centre [output_of $tap]] {*}[pin_centre [output_of $tap]]]
      estimate_parasitics -placement
    }
    foreach master $tap_cells_clock {
      $tap swapMaster [[ord::get_db] findMaster $master]
      set error [expr {[plain_row_mean $key slow] - $target}]
      if {$best eq "" || abs($error) < abs($best_error)} {
        set best [list $extra $master]
        set best_error $error
      }
    }
  }
  lassign $best extra master
  $tap swapMaster [[ord::get_db] findMaster $master]
  foreach cell [lrange $added $extra end] {
    set output [[output_of $cell] getNet]
    set input [[input_of $cell] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
  puts [format "row %s: tap %s with %d delay cells, %+.1f ps from the latest row at SS" $key $master $extra $best_error]
}

# clock gates: each one's clock pin moves up the tree until its registers
# arrive with the rest of its row
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set key [dict get $row_of [$gate getName]]
  set gated [net_sinks [[$gate findITerm GCLK] getNet]]
  set others [lmap pin [row_pins $key] { expr {$pin in $gated ? [continue] : $pin} }]
  set target [mean [lmap pin $others { arrival $pin slow }]]
  if {$key eq "pclk"} {
    set candidates [upstream_nets [$clock_pin getNet]]
  } else {
    set candidates [tree_nets_up [$clock_pin getNet] $key $gate_reach]
  }
  set error [hang_best $clock_pin $candidates {
    expr {[mean [lmap pin $gated { arrival $pin slow }]] - $target}
  }]
  puts [format "clock gate %s: %d registers %+.1f ps from the rest of row %s at SS" \
    [$gate getName] [llength $gated] $error $key]
}

# Tiles: each driver takes the size, and the spine net or the tap's output,
# that bring the tile's registers nearest the mean of its row at SS. A
# second round follows the register files, whose drivers load the same nets.
proc tune_tile {lane} {
  global taps tap_ys spine_x tile_drivers_clock tile_reach
  set block [ord::get_db_block]
  set pin [[dict get $::tiles $lane] findITerm clk]
  set driver [$block findInst clock_tile_$lane]
  set tap_net [[output_of [dict get $taps $lane]] getNet]
  set candidates [tree_nets_up $tap_net $lane $tile_reach]
  set ::target [plain_row_mean $lane slow]
  set ::lane $lane
  set best ""
  foreach master $tile_drivers_clock {
    $driver swapMaster [[ord::get_db] findMaster $master]
    set error [hang_best [input_of $driver] $candidates {
      expr {[tile_latency $lane slow SS] - $target}
    }]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best [list $master [[input_of $driver] getNet]]
      set best_error $error
    }
  }
  lassign $best master net
  $driver swapMaster [[ord::get_db] findMaster $master]
  [input_of $driver] disconnect
  [input_of $driver] connect $net
  estimate_parasitics -placement
  puts [format "tile %d: %s on %s, registers %+.1f ps from the row at SS" $lane $master [$net getName] $best_error]
}
foreach lane [lsort -integer [dict keys $tiles]] { tune_tile $lane }


# Register files: a driver beside each one's clock pins, on the register
# tree of its row, in the size and at the height where the pins arrive
# nearest the row's mean at SS.
dict for {index sram} [sram_insts] {
  set pins [list [$sram findITerm wclk] [$sram findITerm rclk]]
  lassign [pin_centre [lindex $pins 0]] x y
  set key [nearest_tap $y $tap_ys]
  set target [row_mean $key slow]
  set nearest ""
  foreach register [row_pins $key] {
    lassign [pin_centre $register] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  set driver [place_buffer clock_sram_$index [lindex $sram_drivers_clock 0] [expr {$x - $sram_driver_offset}] $y]
  set net [new_net clock_sram_${index}_y]
  [output_of $driver] connect $net
  foreach pin $pins { $pin connect $net }
  set candidates [tree_nets_up [$nearest getNet] $key $sram_reach]
  set best ""
  foreach master $sram_drivers_clock {
    $driver swapMaster [[ord::get_db] findMaster $master]
    set error [hang_best [input_of $driver] $candidates {
      expr {[arrival [lindex $pins 0] slow] - $target}
    }]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best [list $master [[input_of $driver] getNet]]
      set best_error $error
    }
  }
  lassign $best master net
  $driver swapMaster [[ord::get_db] findMaster $master]
  [input_of $driver] disconnect
  [input_of $driver] connect $net
  puts [format "register file %d: %s on %s, %+.1f ps from row %s at SS" $index $master [$net getName] $best_error $key]
}
estimate_parasitics -placement

foreach lane [lsort -integer [dict keys $tiles]] { tune_tile $lane }

# port registers by interface
set port_pins {}
dict for {name patterns} $interfaces {
  dict set port_pins $name [lmap inst [port_registers $patterns] { $inst findITerm CLK }]
}
proc clk_port_mean {corner} {
  set times {}
  foreach {name pins} $::port_pins {
    if {$name eq "apb"} continue
    lappend times {*}[lmap pin $pins { arrival $pin $corner }]
  }
  mean $times
}

# Delay cells after the clock pin, in the south block, until the clk port
# registers reach the middle of their latency window at SS.
set delays 0
set mean [clk_port_mean slow]
set step $clock_delay_step
while {$mean < $clock_latency_target - $step / 2} {
  if {$delays >= $clock_delay_limit} {
    error [format "clk port registers at %.1f ps after %d delay cells" $mean $delays]
  }
  delay_chain $clk_net clock_delay_$delays $clock_delay_cell 1 $pin_x $trunk_y $pin_x $trunk_y
  incr delays
  estimate_parasitics -placement
  set before $mean
  set mean [clk_port_mean slow]
  set step [expr {$mean - $before}]
}
puts [format "clk: %d delay cells, port registers at %.1f ps at SS" $delays $mean]

# pclk: delay cells after its pin until the APB port registers reach the
# clk port registers' mean at SS
set target [clk_port_mean slow]
proc pclk_error {} {
  expr {[mean [lmap pin [dict get $::port_pins apb] { arrival $pin slow }]] - $::target}
}
lassign [pin_centre [$block findBTerm pclk]] pclk_x pclk_y
set delays 0
set error [pclk_error]
set step $pclk_delay_step
while {$error < -$step / 2} {
  if {$delays >= $pclk_delay_limit} {
    error [format "APB port registers %.1f ps early after %d delay cells" $error $delays]
  }
  delay_chain $pclk_net pclk_delay_$delays $pclk_delay_cell 1 $pclk_x $trunk_y $pclk_x $trunk_y
  incr delays
  estimate_parasitics -placement
  set before $error
  set error [pclk_error]
  set step [expr {$error - $before}]
}
puts [format "pclk: %d delay cells, APB port registers %+.1f ps from the clk port registers at SS" $delays $error]

# legal places for the new cells
detailed_placement
global_connect
estimate_parasitics -placement
check_legal
check_supplies
report_top_latency $build_dir/reports/9_clock_latency_tree.txt $interfaces $taps
# The tree's own cells and nets stay as they are through the repairs, which
# would else buffer the spine's long nets.
set_dont_touch [lmap inst [$block getInsts] { expr {[regexp {^(clock|pclk)_} [$inst getName]] ? $inst : [continue]} }]
foreach net [clock_network_nets {clk pclk}] { $net setDoNotTouch 1 }

# The port budgets count from the registers' mean clock arrival, which the
# constraints take from the tree once it is built and its wires estimated.
set ::clock_tree_built 1
top_wires
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
read_top_constraints $func_sdc
free_top_scan_enable $scan_enable
set_propagated_clock [all_clocks]

# repair at SS and FF
set before [llength [$block getInsts]]
repair_design
repair_timing -setup
set after_setup [llength [$block getInsts]]
puts "spares set back to their cells: [keep_spare_cells $spare_flop $spare_inverter $spare_mix $spare_tie]"
repair_hold $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
global_connect

check_legal
check_supplies
check_top_constraints [unread_inputs]
set_wire_rc -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
estimate_parasitics -placement
report_top_latency $build_dir/reports/9_clock_latency.txt $interfaces $taps
source $rc_file
top_wire_rc
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
report_stage 9_clock_tree
set file [open $build_dir/reports/9_clock_tree_cells.txt w]
puts $file "tree and delay cells: [expr {$before - $instances_before}]"
puts $file "cells added by setup repair: [expr {$after_setup - $before}]"
puts $file "cells added by hold repair: $hold_cells"
close $file
save_stage 9_clock_tree
