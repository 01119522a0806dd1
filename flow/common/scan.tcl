# the kit's scan twin of a plain flop master, or "" where it has none
proc scan_twin {master} {
  foreach {plain scan} $::scan_twins {
    if {[regsub "^$plain\$" $master $scan twin]} {
      return $twin
    }
  }
  return ""
}

# Each plain flop becomes its scan twin in place, under its own name, with SE
# on the scan enable. odb can't swap masters whose pins differ, so the flop is
# made anew. SI stays open until the chain is stitched.
proc scan_swap {enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }
    incr swapped
  }

  # every other register would be missing from the chain
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm SI] eq "NULL" && ![regexp {^ICG} [$master getName]]} {
      lappend left "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $left]} {
    error "[llength $left] registers have no scan twin, such as [lrange $left 0 4]"
  }
  return $swapped
}

# One chain from the input port through every scan flop to the output port,
# in a serpentine over the rows from north to south. A flop whose name matches
# a pattern of last_not (a synchronizer's first stage) never ends the chain.
proc scan_stitch {input output {last_not {}}} {
  set block [ord::get_db_block]
  set row [ord::microns_to_dbu $::row_height]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed, so the chain can't follow the placement"
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / $row}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along [$inst getName] $inst]
  }
  set order [lmap flop [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $flops]] { lindex $flop 3 }]
  if {![llength $order]} {
    error "there are no scan flops to stitch"
  }

  if {[llength $last_not]} {
    set k [expr {[llength $order] - 1}]
    while {$k >= 0 && [matches_any [[lindex $order $k] getName] $last_not]} {
      incr k -1
    }
    if {$k < 0} {
      error "every scan flop matches $last_not"
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
  }

  # scan_in to the first SI, each QN to the next SI
  set from [[$block findBTerm $input] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $from
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set from [$qn getNet]
  }

  # the last QN to scan_out, in place of the constant that synthesis left
  set port [$block findBTerm $output]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    set iterms [$old getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] && ![llength [$old getBTerms]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $from
  return [llength $order]
}

# Once the tree is built the chain is stitched again leaf by leaf, so that
# almost every flop shifts into one on the same clock buffer and the shift
# paths see next to no skew. Stitched by place alone, neighbours sat on gated
# and free branches up to 30 ps apart and most SI pins needed hold buffers.
# Leaves follow each other nearest first from the chain's input, and the
# flops of a leaf go in a serpentine over its rows.
proc scan_restitch {input output} {
  set block [ord::get_db_block]
  set row [ord::microns_to_dbu $::row_height]

  # The present ends of the chain: the net into the first SI, and the last
  # flop, which stays last, since repair may share the cells between its QN
  # and the output with its functional loads.
  set first [scan_loads [[$block findBTerm $input] getNet] $output]
  if {[llength $first] != 1 || $first eq "port"} {
    error "the scan input does not lead to exactly one scan flop"
  }
  set head [[$first findITerm SI] getNet]
  set last $first
  set length 0
  while {[set next [scan_loads [[$last findITerm QN] getNet] $output]] ne "port"} {
    if {[llength $next] != 1 || [incr length] > [llength [$block getInsts]]} {
      error "the scan chain forks or breaks before the restitch"
    }
    set last $next
  }

  # flops by the clock net at their pin, which is their leaf
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || $inst eq $last} continue
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # each leaf's centre, then the leaves nearest first
  set centres {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  }
  lassign [$first getLocation] at_x at_y
  set order {}
  while {[dict size $centres]} {
    set best {}
    set best_distance {}
    dict for {leaf centre} $centres {
      lassign $centre x y
      set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set flops {}
    foreach flop [dict get $leaves $best] {
      lassign [$flop getLocation] x y
      set band [expr {$y / $row}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend flops [list $band $along [$flop getName] $flop]
    }
    foreach flop [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $flops]] {
      lappend order [lindex $flop 3]
    }
    lassign [[lindex $order end] getLocation] at_x at_y
    dict unset centres $best
  }
  lappend order $last

  # the input's net to the first SI, each QN to the next SI
  set from $head
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $from
    set from [[$flop findITerm QN] getNet]
  }

  # buffers that fed only SI pins of the old order now drive nothing; the
  # spare gates, which drive nothing by design, are dont_touch
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp $::repeater_cells [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set loads 0
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set net [$out getNet]
            $out disconnect
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set found 1
      }
    }
  }
  return [list [llength $order] [dict size $leaves] $removed]
}

# scan flops reached from a net through buffers and inverters, and "port" for
# the output port
proc scan_loads {net output} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp $::repeater_cells [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# The chain must run from the input port through every scan flop, each
# reaching exactly one next, to the output port.
proc check_scan_chain {input output} {
  set block [ord::get_db_block]
  set flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr flops
    }
  }

  set net [[$block findBTerm $input] getNet]
  set length 0
  while {$length <= $flops} {
    set next [scan_loads $net $output]
    if {[llength $next] != 1} {
      error "the scan chain forks or breaks after $length flops"
    }
    if {$next eq "port"} break
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length != $flops} {
    error "the scan chain holds $length of $flops scan flops"
  }
  return $length
}
