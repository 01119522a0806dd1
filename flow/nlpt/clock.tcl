# procs of the top's clock network: trunk, spine, taps and latency reports

proc dbu {microns} {
  ord::microns_to_dbu $microns
}

proc pin_centre {term} {
  set box [$term getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer placed at x y (um) on the row there, for legalization to settle
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set row_y [expr {[dbu $::core_margin] + int(([dbu $y] - [dbu $::core_margin]) / [dbu $::row_height]) * [dbu $::row_height]}]
  set site_x [expr {[dbu $::core_margin] + int(([dbu $x] - [dbu $::core_margin]) / [dbu $::site_width]) * [dbu $::site_width]}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} { set orient [$row getOrient]; break }
  }
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "[$inst getName] has no input"
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# The buffer drives a new net after its own name. A net can't share the
# name of a cell, which the netlists would declare twice.
proc driven_net {inst} {
  set net [new_net [$inst getName]_y]
  [output_of $inst] connect $net
  return $net
}

# clock input pins on a net: register and gate clocks and macro clock pins
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# y of the tap of each lane, in the middle of the channel north of its tile
# (the north strip for lane 0), and x of the column's centre line at the
# tiles' clock pins
proc tap_places {} {
  set places {}
  set xs {}
  dict for {lane tile} [tile_insts] {
    lassign [pin_centre [$tile findITerm clk]] x y
    lappend xs $x
    dict set places $lane [expr {$y + min($::channel, $::north_strip) / 2}]
  }
  if {[llength [lsort -unique $xs]] != 1} { error "the tiles' clock pins are not on one line: [lsort -unique $xs]" }
  list [lindex $xs 0] $places
}

# Spine nodes over the taps of lanes, as a binary tree; a node sits at the
# channel nearest the middle of the taps below it, the southern one of two.
# Returns {y children} where a child is a node or a lane.
proc spine_tree {lanes ys} {
  if {[llength $lanes] == 1} { return [lindex $lanes 0] }
  set half [expr {[llength $lanes] / 2}]
  set first [lrange $lanes 0 $half-1]
  set second [lrange $lanes $half end]
  set middle [expr {([dict get $ys [lindex $lanes 0]] + [dict get $ys [lindex $lanes end]]) / 2}]
  set best ""
  foreach lane $lanes {
    set y [dict get $ys $lane]
    if {$best eq "" || abs($y - $middle) <= abs($best - $middle) + 1e-6} { set best $y }
  }
  list $best [spine_tree $first $ys] [spine_tree $second $ys]
}

# y moved to the nearest channel where it lies over the tile column
proc nearest_channel {y tap_ys} {
  if {$y < $::column_y - $::channel} { return $y }
  set best $y
  set best_distance inf
  dict for {key tap_y} $tap_ys {
    if {$key eq "south"} continue
    if {abs($y - $tap_y) < $best_distance} {
      set best $tap_y
      set best_distance [expr {abs($y - $tap_y)}]
    }
  }
  return $best
}

# Clock insertion inside the tile at a corner (SS or FF) and an input slew,
# in ps: midway between the rising edges of its Liberty view's earliest and
# latest clock tree paths, interpolated at that slew.
proc tile_insertion {corner slew} {
  set file $::tile_views/nlpt_tile_$corner.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "$file is not in ps" }
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "$file has no clk pin" }
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)}]
    if {![regexp -start $start $pattern $text -> template values]} {
      error "$file gives no $kind at its clk pin"
    }
    set values [regexp -all -inline {[-0-9.eE+]+} $values]
    if {$template eq "scalar"} {
      lappend times [lindex $values 0]
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{\s*variable_1\s*:\s*input_net_transition;\s*index_1\(([^)]*)\)}]
    if {![regexp $pattern $text -> index]} {
      error "$file: template $template is not a table of input slew"
    }
    lappend times [interpolate [regexp -all -inline {[-0-9.eE+]+} $index] $values $slew]
  }
  mean $times
}

# a table's value at x, linear between its points and held at its ends
proc interpolate {xs ys x} {
  if {$x <= [lindex $xs 0]} { return [lindex $ys 0] }
  for {set k 1} {$k < [llength $xs]} {incr k} {
    set x1 [lindex $xs $k]
    if {$x <= $x1} {
      set x0 [lindex $xs $k-1]
      set y0 [lindex $ys $k-1]
      return [expr {$y0 + ($x - $x0) / ($x1 - $x0) * ([lindex $ys $k] - $y0)}]
    }
  }
  lindex $ys end
}

# rising-edge arrival at a pin, midway between early and late, in ps
proc arrival {iterm corner} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $text"
  }
  expr {($early + $late) / 2}
}

# rising slew at a pin, the later of early and late, in ps
proc pin_slew {iterm corner} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text { report_slews -scenes $corner -digits 3 $pin }
  if {![regexp {\^\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $text"
  }
  expr {max($early, $late)}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the driver of a net, a cell output or an input port
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the net and the nets above it up to the clock port, through buffers
proc upstream_nets {net} {
  set nets [list $net]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} break
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set net [[input_of $inst] getNet]
    lappend nets $net
  }
  return $nets
}

# Hangs a pin (or a driver's input) on each candidate net in turn and keeps
# the one whose score, from the script given, is nearest zero.
proc hang_best {iterm candidates score} {
  set best ""
  foreach net $candidates {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    estimate_parasitics -placement
    set error [uplevel #0 $score]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best $net
      set best_error $error
    }
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  return $best_error
}

# Puts count buffers of a master behind a net's driver, on a line from x0 y0
# towards x1 y1; the net's loads move to the last one. Returns the cells.
proc delay_chain {net prefix master count x0 y0 x1 y1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set cells {}
  for {set k 0} {$k < $count} {incr k} {
    set share [expr {$count > 1 ? double($k) / ($count - 1) : 0.0}]
    set cell [place_buffer ${prefix}_$k $master [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    [input_of $cell] connect $net
    set net [driven_net $cell]
    lappend cells $cell
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $cells
}

# registers behind input ports and in front of output ports, through
# buffers and inverters, as {instance ..}
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![matches_any [$bterm getName] $patterns]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[regexp $::repeater_cells [$master getName]]} {
            lappend nets [[output_of $inst] getNet]
          } elseif {[$master isSequential] && ![$master isBlock]} {
            dict set found [$inst getName] $inst
          }
        }
      }
    } else {
      while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[regexp $::repeater_cells [$master getName]]} {
          set net [[input_of $inst] getNet]
        } else {
          if {[$master isSequential] && ![$master isBlock]} { dict set found [$inst getName] $inst }
          break
        }
      }
    }
  }
  dict values $found
}

# the register clock pins below a net, through the tree's buffers, and
# through its clock gates too if asked
proc net_sinks {net {gates 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend pins {*}[net_sinks [[output_of $inst] getNet] $gates]
    } elseif {$gates && [string match ICG* $master]} {
      lappend pins {*}[net_sinks [[$inst findITerm GCLK] getNet] $gates]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc nearest_tap {y tap_ys} {
  set best ""
  dict for {key tap_y} $tap_ys {
    if {$best eq "" || abs($y - $tap_y) < $best_distance} {
      set best $key
      set best_distance [expr {abs($y - $tap_y)}]
    }
  }
  return $best
}

proc spread_line {label values} {
  format "%-14s %5d  %7.1f %7.1f %7.1f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

# Clock latency of the port registers by interface, of the registers and
# the tiles by row, and of the register files, at SS and FF (ps). The tile's
# registers count from its clock pin plus its own insertion.
proc report_top_latency {file interfaces taps} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach {corner tag} {slow SS fast FF} {
    puts $out "$tag"
    puts $out [format "%-14s %5s  %7s %7s %7s  %s" interface count min mean max "farthest from its clock's port mean"]
    set by_clock {}
    set lines {}
    dict for {name patterns} $interfaces {
      set times {}
      foreach inst [port_registers $patterns] {
        set time [arrival [$inst findITerm CLK] $corner]
        lappend times $time
        set clock [expr {$name eq "apb" ? "pclk" : "clk"}]
        dict lappend by_clock $clock $time
      }
      dict set lines $name $times
    }
    dict for {name times} $lines {
      set clock_mean [mean [dict get $by_clock [expr {$name eq "apb" ? "pclk" : "clk"}]]]
      set far [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $clock_mean)} }]]
      puts $out "[spread_line $name $times]  [format %.1f $far]"
    }
    dict for {clock times} $by_clock {
      puts $out "[spread_line "$clock ports" $times]  skew [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]"
    }
    puts $out ""
    puts $out [format "%-14s %5s  %7s %7s %7s  %s" row registers min mean max "tile, from the row mean"]
    dict for {key tap} $taps {
      set registers [lmap pin [net_sinks [[output_of $tap] getNet] 1] { expr {[[[$pin getInst] getMaster] isBlock] ? [continue] : $pin} }]
      set times [lmap pin $registers { arrival $pin $corner }]
      set line [spread_line $key $times]
      if {[string is integer $key]} {
        set pin [[dict get [tile_insts] $key] findITerm clk]
        set tile [expr {[arrival $pin $corner] + [tile_insertion $tag [pin_slew $pin $corner]]}]
        append line [format "  %7.1f %+6.1f" $tile [expr {$tile - [mean $times]}]]
      }
      puts $out $line
    }
    puts $out ""
    dict for {index sram} [sram_insts] {
      puts $out [format "register file %d  %7.1f" $index [arrival [$sram findITerm wclk] $corner]]
    }
    puts $out ""
  }
  close $out
}

# the taps of a built tree by row, from their names
proc clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_tap_(\d+|south)$} [$inst getName] -> key]} { dict set taps $key $inst }
  }
  if {[dict size $taps] != 17} { error "[dict size $taps] clock taps, not 17" }
  return $taps
}

# Every net of the clock network, from the clock ports through buffers and
# clock gates down to the register clock pins.
proc clock_network_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  set queue [lmap port $ports { [$block findBTerm $port] getNet }]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend queue [[output_of $inst] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  dict keys $nets
}
