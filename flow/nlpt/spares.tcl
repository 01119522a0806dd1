# the top's spare groups by kind: flop groups on the cover of each clock's
# registers, gate groups on a coarser cover of every register

source flow/common/spares.tcl

# every register but the spares, as {inst clock x y}
proc top_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SI] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock [spare_clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "[$inst getName] is clocked by no port" }
    lassign [spare_centre $inst] x y
    lappend registers [list $inst $clock $x $y]
  }
  return $registers
}

# sites of the greedy cover of spare_sites.py, for points 'LABEL X Y'
proc cover_sites {name points radius} {
  set path $::build_dir/reports/${name}_points.txt
  set file [open $path w]
  puts $file [join $points \n]
  close $file
  exec python3 flow/common/spare_sites.py $path $::build_dir/reports/${name}_sites.txt \
    --radius $radius >@ stdout 2>@ stderr
  set file [open $::build_dir/reports/${name}_sites.txt]
  set sites [split [string trim [read $file]] \n]
  close $file
  return $sites
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no cell $name" }
  return $master
}

# a group's tie cell and its net, made dont_touch once the group is joined
proc spare_tie {prefix tie} {
  set block [ord::get_db_block]
  set low [odb::dbInst_create $block [spare_master $tie] ${prefix}_tie_0]
  set net [odb::dbNet_create $block ${prefix}_low]
  [$low findITerm L] connect $net
  list $low $net
}

# a gate with every input on the tie net and its output open, dont_touch
proc spare_gate {name cell low_net} {
  set master [spare_master $cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      [$inst findITerm [$mterm getName]] connect $low_net
    }
  }
  $inst setDoNotTouch 1
  return $inst
}

# cells side by side from the site eastwards, in as many rows as given,
# legalised with the rest later
proc spare_rows {cells x y rows} {
  set widths [lmap inst $cells { ord::dbu_to_microns [[$inst getMaster] getWidth] }]
  set length [expr {[tcl::mathop::+ {*}$widths] / $rows}]
  set row 0
  set offset 0.0
  foreach inst $cells width $widths {
    spare_place $inst [expr {$x + $offset}] [expr {$y + $row * $::row_height}]
    set offset [expr {$offset + $width}]
    if {$offset >= $length} {
      set offset 0.0
      incr row
    }
  }
}

# A flop group: scan flops on the clock port's net, their D on the tie and
# their scan enable on the nearest register's, and an inverter for an
# output, since the kit's scan flops have only QN. The chain comes from the
# stitch. The count of flops is the clock's in the dict flops.
proc flop_group {group clock x y flop flops inverter tie registers} {
  set block [ord::get_db_block]
  set prefix spare_f$group
  lassign [spare_tie $prefix $tie] low low_net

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
  if {$nearest eq ""} { error "no register on $clock for group $group" }

  set cells {}
  for {set index 0} {$index < [dict get $flops $clock]} {incr index} {
    set inst [odb::dbInst_create $block [spare_master $flop] ${prefix}_flop_$index]
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$inst findITerm D] connect $low_net
    # the planned scan enable tree holds its nets dont_touch
    set enable_net [[$nearest findITerm SE] getNet]
    set held [$enable_net isDoNotTouch]
    $enable_net setDoNotTouch 0
    [$inst findITerm SE] connect $enable_net
    $enable_net setDoNotTouch $held
    lappend cells $inst
  }

  lappend cells [spare_gate ${prefix}_inv_0 $inverter $low_net] $low
  $low setDoNotTouch 1
  $low_net setDoNotTouch 1
  spare_rows $cells $x $y 1
}

# a gate group: each gate of the mix in both strengths, on one tie
proc gate_group {group x y mix tie} {
  set prefix spare_g$group
  lassign [spare_tie $prefix $tie] low low_net
  set cells {}
  foreach {type smaller larger} $mix {
    lappend cells [spare_gate ${prefix}_${type}_0 $smaller $low_net]
    lappend cells [spare_gate ${prefix}_${type}_1 $larger $low_net]
  }
  lappend cells $low
  $low setDoNotTouch 1
  $low_net setDoNotTouch 1
  spare_rows $cells $x $y 3
}

# Both kinds of group after global placement, at the sites of each cover.
# Returns the counts of flop and gate groups.
proc insert_split_spares {flop_radius gate_radius flop flops inverter mix tie} {
  set registers [top_registers]
  set flop_sites [cover_sites spare_flop [lmap register $registers { lrange $register 1 3 }] $flop_radius]
  set gate_sites [cover_sites spare_gate [lmap register $registers { list any {*}[lrange $register 2 3] }] $gate_radius]

  set flop_groups 0
  foreach site $flop_sites {
    lassign $site clock x y
    flop_group [format %02d $flop_groups] $clock $x $y $flop $flops $inverter $tie $registers
    incr flop_groups
  }
  set gates 0
  foreach site $gate_sites {
    lassign $site - x y
    gate_group [format %02d $gates] $x $y $mix $tie
    incr gates
  }
  list $flop_groups $gates
}

proc nearest_gap {x y places} {
  set best inf
  foreach place $places {
    lassign $place px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# Registers that repair and legalisation moved past a bound get groups of
# their own, by the same covers; new flops join the chain next to the
# nearest chained flop on their clock. Returns the counts added.
proc repair_split_cover {flop_bound gate_bound flop_radius gate_radius flop flops inverter mix tie} {
  set block [ord::get_db_block]
  set registers [top_registers]
  set spare_flops {}
  set gates {}
  set flop_groups 0
  set gate_groups 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_f(\d+)_(\w+)_\d$} $name -> group kind]} {
      set flop_groups [expr {max($flop_groups, [scan $group %d] + 1)}]
      if {$kind eq "flop"} {
        dict lappend spare_flops [spare_clock_port [[$inst findITerm CLK] getNet]] [spare_centre $inst]
      }
    } elseif {[regexp {^spare_g(\d+)_(\w+)_\d$} $name -> group kind]} {
      set gate_groups [expr {max($gate_groups, [scan $group %d] + 1)}]
      if {$kind ne "tie"} {
        lappend gates [spare_centre $inst]
      }
    }
  }

  set flop_points {}
  set gate_points {}
  foreach register $registers {
    lassign $register inst clock x y
    set own [expr {[dict exists $spare_flops $clock] ? [dict get $spare_flops $clock] : {}}]
    if {[nearest_gap $x $y $own] > $flop_bound} {
      lappend flop_points [list $clock $x $y]
    }
    if {[nearest_gap $x $y $gates] > $gate_bound} {
      lappend gate_points [list any $x $y]
    }
  }
  set file [open $::build_dir/reports/spare_uncovered.txt w]
  puts $file "flop [llength $flop_points] gate [llength $gate_points]"
  close $file

  set added_flops 0
  if {[llength $flop_points]} {
    foreach site [cover_sites spare_flop_added $flop_points $flop_radius] {
      lassign $site clock x y
      set group [format %02d [expr {$flop_groups + $added_flops}]]
      flop_group $group $clock $x $y $flop $flops $inverter $tie $registers
      foreach inst [$block getInsts] {
        if {[string match spare_f${group}_flop_* [$inst getName]]} {
          spare_chain $inst $clock $registers
        }
      }
      incr added_flops
    }
  }
  set added_gates 0
  if {[llength $gate_points]} {
    foreach site [cover_sites spare_gate_added $gate_points $gate_radius] {
      lassign $site - x y
      gate_group [format %02d [expr {$gate_groups + $added_gates}]] $x $y $mix $tie
      incr added_gates
    }
  }
  list $added_flops $added_gates
}

# Repair may resize a spare or swap its flavour, and the flops are left free
# for the tree builder, so every spare is set back to its planned cell after
# each repair. Returns the count set back.
proc keep_spare_cells {flop inverter mix tie} {
  set planned [dict create flop $flop tie $tie]
  foreach {type smaller larger} $mix {
    dict set planned ${type}_0 $smaller
    dict set planned ${type}_1 $larger
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_f\d+_(flop|inv|tie)_\d$} [$inst getName] -> kind]} {
      set cell [expr {$kind eq "inv" ? $inverter : [dict get $planned $kind]}]
    } elseif {[regexp {^spare_g\d+_(\w+)_(\d)$} [$inst getName] -> type size]} {
      set cell [dict get $planned [expr {$type eq "tie" ? "tie" : "${type}_$size"}]]
    } else {
      continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster [spare_master $cell]
      incr count
    }
  }
  return $count
}
