# clock latency of the top's port registers at one corner and mode, after the
# clock tree
# reads DB, CORNER (SS or FF), MODE (func or shift) and SPEF, which may be
# empty, where the parasitics are estimated from the placement

source flow/common/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set label "$corner $mode"
if {![info exists ::env(TILE_VIEWS)]} {
  set ::env(TILE_VIEWS) build/nlpt_tile/abstract
}
source flow/nlpt/settings.tcl

# limits: the window at SS, and at every corner the spread of each clock's
# port registers and their distance from its mean
set window {450 590}
set skew_limit 100
set mean_limit 30

read_db $::env(DB)
set block [ord::get_db_block]
set used {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} { dict set used $tag 1 }
  }
}
set flavours {}
foreach {flavour tag} {LVT L RVT R SLVT SL} {
  if {[dict exists $used $tag]} { lappend flavours $flavour }
}
foreach lib [cell_libs $corner $flavours] { read_liberty $lib }
foreach lib [macro_libs $corner] { read_liberty $lib }

set ::clock_tree_built 1
read_sdc constraints/nlpt_$mode.sdc
source $rc_file
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "clock_latency $label: $::env(DB), parasitics $parasitics"

set faults 0
proc fail {text} {
  puts "FAIL clock_latency $::label: $text"
  incr ::faults
}

# the tile's own insertion at a clock slew, midway between its model's
# shortest and longest clock tree paths
proc read_clock_tree_paths {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set tables {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type\s*:\s*%s\s*;\s*cell_rise\s*\((\w*)\)\s*\{\s*values\s*\(([^)]*)\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "$lib_file has no $kind with a rising table"
    }
    set values [regexp -all -inline {[-0-9.eE+]+} $values]
    set index {}
    if {[llength $values] > 1} {
      set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*?index_1\s*\("([^"]*)"} $template]
      if {![regexp $pattern $text -> index]} {
        error "$lib_file has no index for $template"
      }
      set index [split $index ,]
    }
    lappend tables [list $index $values]
  }
  return $tables
}

proc table_at {table slew} {
  lassign $table index values
  if {[llength $values] == 1} { return [lindex $values 0] }
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  for {set i 0} {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc tile_insertion {slew} {
  lassign $::clock_tree_paths shortest longest
  expr {([table_at $shortest $slew] + [table_at $longest $slew]) / 2.0}
}
set clock_tree_paths [read_clock_tree_paths [lindex [macro_libs $corner] 0]]

# port registers: the flops and macros that a port reaches, or is reached
# from, through combinational cells alone
proc is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

proc clock_pin {inst} {
  set master [$inst getMaster]
  if {[$master getName] eq "nlpt_tile"} { return [$inst findITerm clk] }
  if {[$master getName] eq "fakeregfile_64x64"} { return "" }
  foreach name {CLK CK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "[$inst getName] ([$master getName]) has no clock pin"
}

proc forward {net} {
  set found {}
  set nets [list $net]
  set seen [dict create $net 1]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      if {[is_stop $inst]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

proc backward {net} {
  set found {}
  set nets [list $net]
  set seen [dict create $net 1]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_stop $inst]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        set next [$input getNet]
        if {[$input isInputSignal] && $next ne "NULL" && ![dict exists $seen $next] && [$next getSigType] ni {POWER GROUND}} {
          dict set seen $next 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

set registers {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk pclk scan_en}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  incr ports
  set reached [expr {[$bterm getIoType] eq "INPUT" ? [forward $net] : [backward $net]}]
  foreach inst $reached { dict set registers [$inst getName] $inst }
}

# latency of each port register's rising clock edge, midway between early
# and late; a tile adds its own insertion
set latencies {}
set skipped 0
foreach {name inst} $registers {
  set iterm [clock_pin $inst]
  if {$iterm eq ""} {
    incr skipped
    continue
  }
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "$name is clocked by [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "$name has no clock arrival"
    continue
  }
  set latency [expr {($early + $late) / 2.0}]
  if {[[$inst getMaster] getName] eq "nlpt_tile"} {
    set latency [expr {$latency + [tile_insertion [get_property $pin slew_max_rise]]}]
  }
  dict lappend latencies $clock [list $latency $name]
}
set tiles 0
foreach {name inst} $registers {
  if {[[$inst getMaster] getName] eq "nlpt_tile"} { incr tiles }
}
puts "clock_latency $label: [dict size $registers] port registers behind $ports ports, $tiles of them tiles, [format %.1f [tile_insertion 0]] ps inside a tile at a sharp edge"

foreach clock [lsort [dict keys $latencies]] {
  set entries [lsort -real -index 0 [dict get $latencies $clock]]
  set values [lmap entry $entries { lindex $entry 0 }]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  lassign [lindex $entries 0] low low_name
  lassign [lindex $entries end] high high_name
  set skew [expr {$high - $low}]
  set far [expr {max($mean - $low, $high - $mean)}]
  set far_name [expr {$mean - $low > $high - $mean ? $low_name : $high_name}]
  puts [format "clock_latency %s: %s, %d port registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps, farthest %.1f ps from the mean (%s)" \
    $label $clock $count $mean $low $high $skew $far [string map {\\ {}} $far_name]]

  if {$corner eq "SS"} {
    lassign $window least most
    set out {}
    foreach value $values {
      if {$value < $least || $value > $most} { lappend out $value }
    }
    if {[llength $out]} {
      fail [format "%s: %d of %d port registers lie outside %d to %d ps, from %.1f (%s) to %.1f ps (%s)" \
        $clock [llength $out] $count $least $most $low [string map {\\ {}} $low_name] $high [string map {\\ {}} $high_name]]
    }
  }
  if {$skew > $skew_limit} {
    fail [format "%s: skew %.1f ps, over %d ps" $clock $skew $skew_limit]
  }
  if {$far > $mean_limit} {
    set over 0
    foreach value $values {
      if {abs($value - $mean) > $mean_limit} { incr over }
    }
    fail [format "%s: %d of %d port registers lie over %d ps from the mean, up to %.1f ps" $clock $over $count $mean_limit $far]
  }
}
foreach clock {clk pclk} {
  if {![dict exists $latencies $clock]} { fail "no port register is clocked by $clock" }
}

if {$faults} {
  puts "FAIL clock_latency $label: $faults targets missed"
  exit 1
}
puts "PASS clock_latency $label"
