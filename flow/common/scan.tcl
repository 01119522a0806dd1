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
