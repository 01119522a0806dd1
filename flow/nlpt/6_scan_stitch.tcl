source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl
source flow/nlpt/spares.tcl

read_views $flavours $dont_use
read_macros
read_db $build_dir/5_global_place.odb
read_constraints $func_sdc
free_top_scan_enable $scan_enable

set block [ord::get_db_block]
lassign [insert_split_spares $spare_flop_radius $spare_gate_radius $spare_flop $spare_flop_count $spare_inverter $spare_mix $spare_tie] flop_groups gate_groups
puts "spares: $flop_groups flop groups, $gate_groups gate groups"

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL" && ![[$inst getMaster] isBlock]}
}

# the port or cell output behind a net, through buffers, inverters and clock gates
proc source_of {net} {
  while {$net ne "NULL"} {
    set from [driver $net]
    if {$from eq "NULL" || [string match *dbBTerm* $from]} { return $from }
    set inst [$from getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $from
    }
  }
  return NULL
}

# the cells that read a net, through buffers and inverters
proc readers_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[readers_of [[$inst findITerm Y] getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc clock_of {inst} {
  set root [source_of [[$inst findITerm CLK] getNet]]
  if {$root eq "NULL" || ![string match *dbBTerm* $root]} { error "[$inst getName] is clocked by no port" }
  $root getName
}

# a flop of another clock or an asynchronous reset port behind a net,
# through buffers and at most one gate
proc crossing {net clock} {
  set from [source_of $net]
  if {$from eq "NULL"} { return 0 }
  if {[string match *dbBTerm* $from]} { return [expr {[$from getName] in {rst_n presetn}}] }
  set inst [$from getInst]
  if {[is_scan_flop $inst]} { return [expr {[clock_of $inst] ne $clock}] }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set behind [source_of [$input getNet]]
    if {$behind eq "NULL"} continue
    if {[string match *dbBTerm* $behind]} {
      if {[$behind getName] in {rst_n presetn}} { return 1 }
    } elseif {[is_scan_flop [$behind getInst]] && [clock_of [$behind getInst]] ne $clock} {
      return 1
    }
  }
  return 0
}

# the scan flops that a net reaches, through buffers and at most one gate
proc flops_behind {net} {
  set found {}
  foreach inst [readers_of $net] {
    if {[is_scan_flop $inst]} {
      lappend found $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[lmap reader [readers_of [$output getNet]] { expr {[is_scan_flop $reader] ? $reader : "NULL"} }]
        }
      }
    } else {
      lappend found NULL
    }
  }
  return $found
}

# Scan flops by clock. A synchronizer's first stage, whose data comes from
# the other clock or an asynchronous reset, goes into the chain right before
# its second stage, so that no chain ends on it and nothing but the second
# stage reads it.
set flops {clk {} pclk {}}
set second_of {}
set seconds {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_of $inst]
  if {$clock ni {clk pclk}} { error "[$inst getName] is clocked by $clock" }
  dict lappend flops $clock $inst
  if {![crossing [[$inst findITerm D] getNet] $clock]} continue
  # a register that takes held words across, and feeds logic, is no synchronizer
  set readers [flops_behind [[$inst findITerm QN] getNet]]
  set second [lindex $readers 0]
  if {[llength $readers] != 1 || $second eq "NULL" || $second eq $inst || [clock_of $second] ne $clock} continue
  dict set second_of $inst $second
  dict set seconds $second 1
}
puts "scan flops: clk [llength [dict get $flops clk]], pclk [llength [dict get $flops pclk]], synchronizers [dict size $second_of]"

# an element of a chain: input pin, output pin and its flops in chain order
proc element {inst} {
  if {[dict exists $::second_of $inst]} {
    set second [dict get $::second_of $inst]
    return [list [$inst findITerm SI] [$second findITerm QN] [list $inst $second]]
  }
  list [$inst findITerm SI] [$inst findITerm QN] [list $inst]
}

# Chains 0 to 7 hold the clk flops in bands of two tiles, whose borders lie
# in the channels, with those two tiles' own chains; the north strip goes
# with chain 0 and the south block with chain 7. Chain 8 holds the pclk flops.
set tiles [tile_insts]
set borders {}
for {set chain 1} {$chain < 8} {incr chain} {
  set upper [[[dict get $tiles [expr {2 * $chain - 1}]] getBBox] yMin]
  set lower [[[dict get $tiles [expr {2 * $chain}]] getBBox] yMax]
  lappend borders [expr {($upper + $lower) / 2}]
}
set members {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { dict set members $chain {} }
foreach inst [dict get $flops clk] {
  if {[dict exists $seconds $inst]} continue
  set y [lindex [centre $inst] 1]
  set chain 0
  foreach border $borders { if {$y < $border} { incr chain } }
  dict lappend members $chain [element $inst]
}
foreach inst [dict get $flops pclk] {
  if {[dict exists $seconds $inst]} continue
  dict lappend members 8 [element $inst]
}
dict for {lane tile} $tiles {
  dict lappend members [expr {$lane / 2}] [list [$tile findITerm scan_in] [$tile findITerm scan_out] {}]
}

# Takes a pin off its net. A net left without readers goes, with the tie
# cells and buffers that drove it only for that pin (a scan output that the
# RTL tied low reaches its port through a buffer, which would else keep
# driving a net of the port's name).
proc detach {term} {
  set net [$term getNet]
  if {$net eq "NULL"} return
  $term disconnect
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[regexp {^BUF} $master]} {
      detach [$inst findITerm A]
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

proc output_net {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$term getInst] getName]_scan"]
    $term connect $net
  }
  return $net
}

# each chain from its scan input, always on to the nearest element left
set report [open $build_dir/reports/scan_chains.txt w]
dict for {first second} $second_of {
  puts $report "synchronizer: [$first getName] before [$second getName]"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set left [dict get $members $chain]
  if {![llength $left]} { error "chain $chain is empty" }
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $net
  }
  lassign [centre $scan_input] x y

  # The element nearest the output port, which sits beside the input port,
  # is kept for the end, so that both ends of the chain are short. A spare
  # flop never ends a chain: sign-off takes one with its D tied for logic at
  # the port.
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  lassign [centre $scan_output] px py
  set final {}
  if {[llength $left] > 1} {
    set distances [lmap candidate $left {
      lassign [centre [lindex $candidate 1]] cx cy
      set insts [lindex $candidate 2]
      set spare [expr {[llength $insts] && [string match spare_* [[lindex $insts end] getName]]}]
      expr {$spare ? inf : abs($cx - $px) + abs($cy - $py)}
    }]
    set last [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set final [lindex $left $last]
    set left [lreplace $left $last $last]
  }
  set length 0
  set flop_count 0
  set tile_names {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach candidate $left {
      lassign [centre [lindex $candidate 0]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] input output insts
    set left [lreplace $left $best $best]
    if {![llength $left] && [llength $final]} {
      lappend left $final
      set final {}
    }
    detach $input
    $input connect $net
    if {[llength $insts] == 2} {
      lassign $insts first second
      detach [$second findITerm SI]
      [$second findITerm SI] connect [output_net [$first findITerm QN]]
    }
    set net [output_net $output]
    lassign [centre $output] x y
    set length [expr {$length + $best_distance}]
    incr flop_count [llength $insts]
    if {![llength $insts]} { lappend tile_names [[$input getInst] getName] }
  }
  detach $scan_output
  $scan_output connect $net
  set length [expr {$length + abs($px - $x) + abs($py - $y)}]
  puts $report [format "chain %d: %d top flops, tiles %s, %.0f um" $chain $flop_count [join $tile_names " "] [microns $length]]
}
close $report

# every scan flop and every tile on a chain
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] eq "NULL"} { error "[$inst getName] is on no chain" }
}
dict for {lane tile} $tiles {
  if {[[$tile findITerm scan_in] getNet] eq "NULL" || [[$tile findITerm scan_out] getNet] eq "NULL"} {
    error "[$tile getName] is on no chain"
  }
}

estimate_parasitics -placement
check_top_constraints
report_stage 6_scan_stitch
save_stage 6_scan_stitch
