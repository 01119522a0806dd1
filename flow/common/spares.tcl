# spare groups for late changes, placed beside the registers after global
# placement and before the chains are stitched

# the clock port behind a clock pin's net, through buffers, inverters and
# clock gates; empty if there is none
proc spare_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set from NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set from $iterm }
    }
    if {$from eq "NULL"} { return "" }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of the level's mix, each with flops on one clock: sites from
# spare_sites.py, so that every register lies within the radius of a group on
# its own clock. Returns the number of groups.
proc insert_spares {radius mix flops tie} {
  set block [ord::get_db_block]

  # registers by clock
  set registers {}
  set file [open $::build_dir/reports/spare_registers.txt w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SI] eq "NULL"} continue
    set clock [spare_clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "[$inst getName] is clocked by no port" }
    lassign [spare_centre $inst] x y
    puts $file "$clock $x $y"
    lappend registers [list $inst $clock $x $y]
  }
  close $file
  exec python3 flow/common/spare_sites.py $::build_dir/reports/spare_registers.txt \
    $::build_dir/reports/spare_sites.txt --radius $radius >@ stdout 2>@ stderr

  set file [open $::build_dir/reports/spare_sites.txt]
  set sites [split [string trim [read $file]] \n]
  close $file
  set group 0
  foreach site $sites {
    lassign $site clock x y
    spare_group [format %02d $group] $clock $x $y $mix $flops $tie $registers
    incr group
  }
  return $group
}

proc spare_place {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# One group at a site, its cells in three rows from the site eastwards. The
# flops' scan enable comes from the nearest register's, and their chains from
# the stitch that follows.
proc spare_group {group clock x y mix flops tie registers} {
  set block [ord::get_db_block]
  set library [[ord::get_db] findMaster $tie]
  if {$library eq "NULL"} { error "no cell $tie" }
  set prefix spare_$group

  set low [odb::dbInst_create $block $library ${prefix}_tie_0]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  [$low findITerm L] connect $low_net
  set placed [list $low]

  # flops on the clock port's net, scan enable as the nearest register
  set nearest {}
  set distance inf
  foreach register $registers {
    lassign $register inst on rx ry
    set gap [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$gap < $distance && $on eq $clock} {
      set distance $gap
      set nearest $inst
    }
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set enable_net [[$nearest findITerm SE] getNet]
  set size 0
  foreach name $flops {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    set inst [odb::dbInst_create $block $master ${prefix}_flop_$size]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm D] connect $low_net
    # the planned scan enable tree holds its nets dont_touch
    set held [$enable_net isDoNotTouch]
    $enable_net setDoNotTouch 0
    [$inst findITerm SE] connect $enable_net
    $enable_net setDoNotTouch $held
    lappend placed $inst
    incr size
  }

  # gates with every input tied low and the output open
  foreach {type smaller larger} $mix {
    set size 0
    foreach name [list $smaller $larger] {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} { error "no cell $name" }
      set inst [odb::dbInst_create $block $master ${prefix}_${type}_$size]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          [$inst findITerm [$mterm getName]] connect $low_net
        }
      }
      $inst setDoNotTouch 1
      lappend placed $inst
      incr size
    }
  }
  $low setDoNotTouch 1
  $low_net setDoNotTouch 1

  # three rows from the site, legalised with the rest later
  set row 0
  set offset 0.0
  set width [expr {[tcl::mathop::+ {*}[lmap inst $placed { ord::dbu_to_microns [[$inst getMaster] getWidth] }]] / 3.0}]
  foreach inst $placed {
    spare_place $inst [expr {$x + $offset}] [expr {$y + ($row - 1) * $::row_height}]
    set offset [expr {$offset + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    if {$offset > $width} {
      set offset 0.0
      incr row
    }
  }
}

# Registers moved by repair and legalisation after the groups were placed
# can end beyond the bound. Each one beyond it gets a group of its own, by
# the same cover, whose flops join the chain next to the nearest chained
# flop on their clock. Returns the number of groups added.
proc repair_spare_cover {bound radius mix flops tie} {
  set block [ord::get_db_block]
  set registers {}
  set spares {}
  set groups 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SI] eq "NULL"} continue
    set clock [spare_clock_port [[$inst findITerm CLK] getNet]]
    lassign [spare_centre $inst] x y
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      dict lappend spares $clock [list $x $y]
      set groups [expr {max($groups, [scan $group %d] + 1)}]
    } else {
      lappend registers [list $inst $clock $x $y]
    }
  }

  set file [open $::build_dir/reports/spare_uncovered.txt w]
  set uncovered 0
  foreach register $registers {
    lassign $register inst clock x y
    set nearest inf
    foreach place [expr {[dict exists $spares $clock] ? [dict get $spares $clock] : {}}] {
      lassign $place sx sy
      set nearest [expr {min($nearest, abs($sx - $x) + abs($sy - $y))}]
    }
    if {$nearest > $bound} {
      puts $file "$clock $x $y"
      incr uncovered
    }
  }
  close $file
  if {!$uncovered} { return 0 }
  exec python3 flow/common/spare_sites.py $::build_dir/reports/spare_uncovered.txt \
    $::build_dir/reports/spare_added_sites.txt --radius $radius >@ stdout 2>@ stderr

  set file [open $::build_dir/reports/spare_added_sites.txt]
  set sites [split [string trim [read $file]] \n]
  close $file
  set added 0
  foreach site $sites {
    lassign $site clock x y
    set group [format %02d [expr {$groups + $added}]]
    spare_group $group $clock $x $y $mix $flops $tie $registers
    foreach inst [$block getInsts] {
      if {[string match spare_${group}_flop_* [$inst getName]]} {
        spare_chain $inst $clock $registers
      }
    }
    incr added
  }
  return $added
}

# A new spare flop goes into the chain right after the nearest register on
# its clock whose output shifts into another register's SI.
proc spare_chain {flop clock registers} {
  lassign [spare_centre $flop] x y
  set best {}
  set distance inf
  foreach register $registers {
    lassign $register inst on rx ry
    if {$on ne $clock} continue
    set gap [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$gap >= $distance} continue
    set next {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && ![[[$iterm getInst] getMaster] isBlock]} {
        set next $iterm
      }
    }
    if {$next eq ""} continue
    set best [list $inst $next]
    set distance $gap
  }
  if {![llength $best]} { error "no chained register on $clock for [$flop getName]" }
  lassign $best before after
  $after disconnect
  [$flop findITerm SI] connect [[$before findITerm QN] getNet]
  set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
  [$flop findITerm QN] connect $net
  $after connect $net
}

# the groups stay where legalisation put them
proc hold_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
