# hold and setup repair buffers of one level, by where they come from

source flow/common/platform.tcl

foreach name {LEVEL DB SPEF POWER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_census: $name is not set"
  }
}
set level $::env(LEVEL)
if {$level ni {nlpt_tile nlpt}} {
  error "hold_census: LEVEL is $level, not nlpt_tile or nlpt"
}
foreach name {DB SPEF POWER} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "hold_census: $name $::env($name) does not exist or is empty"
  }
}
set group ""
if {[info exists ::env(GROUP)]} { set group $::env(GROUP) }
if {$group ne "" && $level ne "nlpt"} {
  error "hold_census: GROUP applies to the top only"
}
if {$level eq "nlpt"} {
  if {![info exists ::env(TILE_VIEWS)] || ![file isdirectory $::env(TILE_VIEWS)]} {
    error "hold_census: TILE_VIEWS does not name the tile's views"
  }
}
source flow/$level/settings.tcl

# hold at FF on the extracted wires; one group's setup repair at SS on
# wires estimated from the placement
set corner [expr {$group eq "" ? "FF" : "SS"}]

set report [open $::env(OUT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

read_db $::env(DB)
set block [ord::get_db_block]
set used {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} { dict set used $tag 1 }
  }
}
set cell_flavours {}
foreach {flavour tag} {LVT L RVT R SLVT SL} {
  if {[dict exists $used $tag]} { lappend cell_flavours $flavour }
}
foreach lib [cell_libs $corner $cell_flavours] { read_liberty $lib }
if {$level eq "nlpt"} {
  foreach lib [macro_libs $corner] { read_liberty $lib }
}

set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_file
set_propagated_clock [all_clocks]

# The port budgets' reference registers were chosen while the SDC was read,
# before the parasitics, so they are asked for again at that point.
set reference_pins {}
foreach clock [lmap object [all_clocks] { get_name $object }] {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} { error "hold_census: $clock has no reference register" }
  dict set reference_pins $clock [lindex $words $at+1]
}

if {$group eq ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
say "census $level at $corner: $::env(DB), parasitics $parasitics"

# reference arrivals of the port budgets
set reference_arrival {}
set reference_early {}
dict for {clock reference_pin} $reference_pins {
  set early [get_property $reference_pin arrival_min_rise]
  set late [get_property $reference_pin arrival_max_rise]
  dict set reference_arrival $clock [expr {($early + $late) / 2.0}]
  dict set reference_early $clock $early
  say [format "reference of %s: %s, %.1f ps" $clock [get_full_name $reference_pin] [dict get $reference_arrival $clock]]
}

# netlist walks
proc plain {name} { string map {\\ {}} $name }

proc is_hold {inst} { string match hold* [$inst getName] }

proc is_repeater {inst} {
  regexp $::repeater_cells [[$inst getMaster] getName]
}

proc is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc inputs_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}

proc outputs_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}

# the clock pin's leaf driver and whether a clock gate lies above it
proc clock_branch {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return [list none 0] }
  if {[dict exists $::branches $net]} { return [dict get $::branches $net] }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set branch [list port 0]
  } else {
    set leaf [plain [[$driver getInst] getName]]
    set gated 0
    set steps 0
    while {$driver ne "NULL" && [incr steps] < 400} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set next ""
      if {[string match ICG* $master]} {
        set gated 1
        set next [$inst findITerm CLK]
      } else {
        set next [lindex [inputs_of $inst] 0]
      }
      if {$next eq "" || $next eq "NULL" || [$next getNet] eq "NULL"} break
      set driver [[$next getNet] getFirstOutput]
    }
    set branch [list $leaf $gated]
  }
  dict set ::branches $net $branch
  return $branch
}
set branches {}

proc clock_iterm {inst} {
  foreach name {CLK clk rclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

# mean of the early and late arrival of the active edge, in ps
proc clock_arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set edge rise
  if {[regexp {^(DFFL|SDFL|DLL)} [[[$iterm getInst] getMaster] getName]]} { set edge fall }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "hold_census: [pin_name $iterm] has no clock arrival"
  }
  expr {($early + $late) / 2.0}
}

proc branch_word {gated} { expr {$gated ? "gated" : "ungated"} }

# registers, macro pins and ports reached through combinational cells
proc reached_from {iterm} {
  set found {}
  set queue [outputs_of [$iterm getInst]]
  set seen {}
  set count 0
  while {[llength $queue] && [incr count] < 5000} {
    set queue [lassign $queue output]
    set net [$output getNet]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { dict incr found "port [regsub {\[.*} [$bterm getName] {}]" }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[is_stop $inst]} {
        dict incr found "[name_pattern [$inst getName]]/[[$load getMTerm] getName]"
      } else {
        lappend queue {*}[outputs_of $inst]
      }
    }
  }
  return $found
}

proc name_pattern {name} {
  regsub -all {\[\d+\]} [regsub {_\d+_?$} [plain $name] {}] {[]}
}

proc ps {seconds} { expr {$seconds * 1e12} }

proc histogram {values step} {
  set bins {}
  foreach value $values {
    dict incr bins [expr {int(floor($value / double($step))) * $step}]
  }
  set lines {}
  foreach low [lsort -integer [dict keys $bins]] {
    lappend lines [format "  %6d to %6d ps  %6d" $low [expr {$low + $step}] [dict get $bins $low]]
  }
  return $lines
}

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc least {values} {
  if {![llength $values]} { return 0.0 }
  tcl::mathfunc::min {*}$values
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]
}

# hold buffers and their endpoints
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { lappend holds $inst }
}

if {$group eq ""} {
  if {![llength $holds]} { error "hold_census: $level has no hold buffers" }

  set masters {}
  set served {}
  set endpoints {}
  foreach hold $holds {
    dict incr masters [[$hold getMaster] getName]
    set reached {}
    set queue [outputs_of $hold]
    while {[llength $queue]} {
      set queue [lassign $queue output]
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          set key "port [$bterm getName]"
          dict set reached $key 1
          dict set endpoints $key [list port $bterm]
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[is_hold $inst]} {
          lappend queue {*}[outputs_of $inst]
          continue
        }
        set pin [[$load getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          set class macro
        } elseif {[[$inst getMaster] isSequential] && $pin eq "SI"} {
          set class scan
        } elseif {[[$inst getMaster] isSequential] && $pin eq "D"} {
          set class data
        } else {
          set class other
        }
        set key [pin_name $load]
        dict set reached $key 1
        dict set endpoints $key [list $class $load]
      }
    }
    if {![dict size $reached]} { error "hold_census: [$hold getName] reaches no endpoint" }
    dict set served [$hold getName] [dict keys $reached]
  }

  # buffers on each endpoint's path, and each buffer shared among its endpoints
  set depth {}
  dict for {key entry} $endpoints { dict set depth $key 0 }
  set share {}
  set buffer_class {}
  dict for {name keys} $served {
    set part [expr {1.0 / [llength $keys]}]
    foreach key $keys {
      dict incr depth $key
      set class [lindex [dict get $endpoints $key] 0]
      dict set share $key [expr {[dict exists $share $key] ? [dict get $share $key] + $part : $part}]
      dict set buffer_class $name $class [expr {[dict exists $buffer_class $name $class] ? [dict get $buffer_class $name $class] + $part : $part}]
    }
  }

  set class_names {data "register data (D)" scan "scan shift (SI)" port "output port" macro "tile or register file pin" other "combinational pin"}
  say ""
  say "1. hold buffers: [llength $holds] in $level, [dict size $endpoints] endpoints"
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    say [format "  cell %-24s %6d" $master $count]
  }
  say [format "  %-26s %9s %9s %10s %10s" class endpoints buffers "per end" "on path"]
  foreach {class words} $class_names {
    set keys [dict keys [dict filter $endpoints script {key entry} { expr {[lindex $entry 0] eq $class} }]]
    set shared [tcl::mathop::+ 0.0 {*}[lmap key $keys { dict get $share $key }]]
    set on_path [lmap key $keys { dict get $depth $key }]
    set per_end [expr {[llength $keys] ? $shared / [llength $keys] : 0.0}]
    say [format "  %-26s %9d %9.1f %10.2f %10.2f" $words [llength $keys] $shared $per_end [mean $on_path]]
    dict set class_keys $class $keys
  }
  say "  hold buffers on an endpoint's path, endpoints"
  set depths {}
  dict for {key count} $depth { dict incr depths $count }
  foreach count [lsort -integer [dict keys $depths]] {
    say [format "  %6d  %6d" $count [dict get $depths $count]]
  }

  set reached_other {}
  foreach key [dict get $class_keys other] {
    dict for {name count} [reached_from [lindex [dict get $endpoints $key] 1]] { dict incr reached_other $name $count }
  }
  if {[llength [dict get $class_keys other]]} {
    say "  combinational endpoints reach"
    foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $reached_other] 0 29] {
      say [format "  %6d  %s" $count $name]
    }
  }

  # worst hold path of each register data and macro endpoint
  set rows {}
  foreach class {data macro} {
    foreach key [dict get $class_keys $class] {
      set load [lindex [dict get $endpoints $key] 1]
      set pin [sta::db_to_sta_pin $load]
      set worst ""
      foreach path_end [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
      }
      if {$worst eq ""} {
        dict lappend rows unconstrained [list $key]
        continue
      }
      set start [$worst startpoint]
      set hold_delay 0.0
      set start_arrival ""
      set previous ""
      foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$start_arrival eq ""} { set start_arrival $arrival }
        if {$previous ne ""} {
          lassign $previous previous_pin previous_arrival
          set here [$pin instance]
          set there [$previous_pin instance]
          if {$here ne "NULL" && $there ne "NULL" && [string match hold* [get_name $here]] && [string match hold* [get_name $there]]} {
            set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
          }
        }
        set previous [list $pin $arrival]
      }
      if {$start_arrival eq ""} { error "hold_census: the path to $key has no points" }
      set slack [ps [$worst slack]]
      set without [expr {$slack - $hold_delay}]
      set capture_path [$worst target_clk_path]
      if {$capture_path eq "NULL" || $capture_path eq ""} { error "hold_census: $key has no capture clock" }
      set capture_iterm [sta::sta_to_db_pin [$capture_path pin]]
      set capture [clock_arrival $capture_iterm]
      lassign [clock_branch $capture_iterm] capture_leaf capture_gated
      if {[$start is_top_level_port]} {
        set port [get_full_name $start]
        set clock [get_name [$worst startpoint_clock]]
        set reference [dict get $reference_arrival $clock]
        set input_delay [expr {$start_arrival - [dict get $reference_early $clock]}]
        set spread [expr {[ps [$worst target_clk_arrival]] - [dict get $reference_early $clock] - ($capture - $reference)}]
        dict lappend rows "port [regsub {\[.*} $port {}]" \
          [list $key $slack $without [dict get $share $key] [expr {$capture - $reference}] $input_delay $spread]
        puts $report [format "endpoint %s from %s slack %.1f without %.1f capture %+.1f from the reference input delay %.1f" \
          $key $port $slack $without [expr {$capture - $reference}] $input_delay]
      } else {
        set launch_inst [[sta::sta_to_db_pin $start] getInst]
        set launch_iterm [clock_iterm $launch_inst]
        if {$launch_iterm eq ""} { error "hold_census: [plain [$launch_inst getName]] has no clock pin" }
        set kind [expr {[[$launch_inst getMaster] isBlock] ? "macro [[$launch_inst getMaster] getName]" : "register"}]
        set launch [clock_arrival $launch_iterm]
        lassign [clock_branch $launch_iterm] launch_leaf launch_gated
        set skew [expr {$capture - $launch}]
        set branch "[branch_word $launch_gated] to [branch_word $capture_gated]"
        dict lappend rows $kind [list $key $slack $without [dict get $share $key] $skew $branch [expr {$launch_leaf eq $capture_leaf}]]
        puts $report [format "endpoint %s from %s slack %.1f without %.1f launch %.1f capture %.1f skew %.1f %s" \
          $key [pin_name $launch_iterm] $slack $without $launch $capture $skew $branch]
      }
    }
  }
}


# worst hold path by startpoint
if {$group eq ""} {
  say ""
  say "2. register data and macro endpoints at FF: worst hold path by startpoint, slack with and without the hold buffers on it"
  say [format "  %-34s %9s %9s %9s %9s %9s %9s %s" start endpoints buffers worst mean "worst w/o" "mean w/o" "mean offset"]
  set register_rows {}
  foreach kind [lsort [dict keys $rows]] {
    set entries [dict get $rows $kind]
    if {$kind eq "unconstrained"} {
      say [format "  %-34s %9d" "no constrained hold path" [llength $entries]]
      continue
    }
    set slacks [lmap entry $entries { lindex $entry 1 }]
    set withouts [lmap entry $entries { lindex $entry 2 }]
    set buffers [tcl::mathop::+ 0.0 {*}[lmap entry $entries { lindex $entry 3 }]]
    set offsets [lmap entry $entries { lindex $entry 4 }]
    set note [format "%+.1f ps" [mean $offsets]]
    if {[string match "port *" $kind]} {
      set delays [lmap entry $entries { lindex $entry 5 }]
      set spreads [lmap entry $entries { lindex $entry 6 }]
      set note [format "capture %+.1f ps from the reference, input delay %.1f ps, early and late clock spread %.1f ps" \
        [mean $offsets] [mean $delays] [mean $spreads]]
    } else {
      set note [format "skew %+.1f ps" [mean $offsets]]
      if {$kind eq "register"} { lappend register_rows {*}$entries }
    }
    say [format "  %-34s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %s" $kind [llength $entries] $buffers \
      [least $slacks] [mean $slacks] [least $withouts] [mean $withouts] $note]
  }
  if {[llength $register_rows]} {
    say "  register to register, launch to capture branch"
    say [format "  %-22s %9s %9s %9s %9s %9s" branch endpoints "same leaf" "mean skew" "worst" "worst w/o"]
    set branches_seen {}
    foreach entry $register_rows { dict lappend branches_seen [lindex $entry 5] $entry }
    foreach branch [lsort [dict keys $branches_seen]] {
      set entries [dict get $branches_seen $branch]
      set same [llength [lsearch -all -index 6 $entries 1]]
      say [format "  %-22s %9d %9d %9.1f %9.1f %9.1f" $branch [llength $entries] $same \
        [mean [lmap entry $entries { lindex $entry 4 }]] [least [lmap entry $entries { lindex $entry 1 }]] \
        [least [lmap entry $entries { lindex $entry 2 }]]]
    }
    say "  register to register skew (capture minus launch, mean of early and late), endpoints"
    foreach line [histogram [lmap entry $register_rows { lindex $entry 4 }] 10] { say $line }
  }
}

# scan shift endpoints
proc launching_register {iterm} {
  set net [$iterm getNet]
  set steps 0
  while {[incr steps] < 200} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      return [list port [expr {$bterm eq "" ? "none" : [$bterm getName]}]]
    }
    set inst [$driver getInst]
    if {[is_stop $inst]} {
      if {[[$inst getMaster] isBlock]} { return [list macro [pin_name $driver]] }
      return [list register [clock_iterm $inst]]
    }
    if {![is_repeater $inst]} { return [list logic [pin_name $driver]] }
    set net [[lindex [inputs_of $inst] 0] getNet]
  }
  error "hold_census: no driver found behind [pin_name $iterm]"
}

if {$group eq ""} {
  say ""
  say "3. scan shift endpoints at FF: launch and capture clock branch"
  set scan_rows {}
  set scan_other {}
  foreach key [dict get $class_keys scan] {
    set load [lindex [dict get $endpoints $key] 1]
    lassign [launching_register $load] kind launch_iterm
    if {$kind ne "register"} {
      dict incr scan_other $kind
      puts $report "endpoint $key from $kind $launch_iterm"
      continue
    }
    set capture_iterm [clock_iterm [$load getInst]]
    lassign [clock_branch $launch_iterm] launch_leaf launch_gated
    lassign [clock_branch $capture_iterm] capture_leaf capture_gated
    set skew [expr {[clock_arrival $capture_iterm] - [clock_arrival $launch_iterm]}]
    set branch "[branch_word $launch_gated] to [branch_word $capture_gated]"
    set same [expr {$launch_leaf eq $capture_leaf}]
    lappend scan_rows [list $key $branch $same $skew [dict get $depth $key] [dict get $share $key]]
    puts $report [format "endpoint %s from %s skew %.1f %s%s buffers %d" $key [pin_name $launch_iterm] $skew $branch \
      [expr {$same ? ", same leaf" : ""}] [dict get $depth $key]]
  }
  say [format "  %-32s %9s %9s %9s %9s %9s %9s" branch endpoints buffers "same leaf" "mean skew" "max skew" "on path"]
  set by_branch {}
  foreach row $scan_rows { dict lappend by_branch "[lindex $row 1][expr {[lindex $row 2] ? ", same leaf" : ""}]" $row }
  foreach branch [lsort [dict keys $by_branch]] {
    set entries [dict get $by_branch $branch]
    set skews [lmap entry $entries { lindex $entry 3 }]
    say [format "  %-32s %9d %9.1f %9d %9.1f %9.1f %9.2f" $branch [llength $entries] \
      [tcl::mathop::+ 0.0 {*}[lmap entry $entries { lindex $entry 5 }]] [llength [lsearch -all -index 2 $entries 1]] \
      [mean $skews] [tcl::mathfunc::max {*}$skews] [mean [lmap entry $entries { lindex $entry 4 }]]]
  }
  dict for {kind count} $scan_other { say [format "  launched by a %-12s %9d" $kind $count] }
  if {[llength $scan_rows]} {
    say "  scan shift skew (capture minus launch), endpoints"
    foreach line [histogram [lmap row $scan_rows { lindex $row 3 }] 10] { say $line }
  }
}

# power of the hold buffers
if {$group eq ""} {
  set file [open $::env(POWER)]
  set header [gets $file]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "hold_census: $::env(POWER) has the header '$header'"
  }
  set powers {}
  set level_power {0.0 0.0 0.0 0.0}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "hold_census: unreadable line in $::env(POWER): $line" }
    set values [lrange $fields 2 5]
    set level_power [lmap sum $level_power value $values { expr {$sum + $value} }]
    if {[string match hold* [lindex $fields 0]]} { dict set powers [lindex $fields 0] $values }
  }
  close $file
  set class_power {}
  foreach hold $holds {
    set name [plain [$hold getName]]
    if {![dict exists $powers $name]} { error "hold_census: $name has no power in $::env(POWER)" }
    dict for {class part} [dict get $buffer_class [$hold getName]] {
      set previous [expr {[dict exists $class_power $class] ? [dict get $class_power $class] : {0.0 0.0 0.0 0.0 0.0}}]
      set added [lmap value [concat 1.0 [dict get $powers $name]] { expr {$value * $part} }]
      dict set class_power $class [lmap sum $previous value $added { expr {$sum + $value} }]
    }
  }
  say ""
  say "4. power of the hold buffers on the workload at TT, from $::env(POWER)"
  say [format "  %-26s %9s %11s %11s %11s %11s %8s" class buffers "internal uW" "switch uW" "leak uW" "total uW" "share"]
  set sum {0.0 0.0 0.0 0.0 0.0}
  foreach {class words} $class_names {
    if {![dict exists $class_power $class]} continue
    lassign [dict get $class_power $class] count internal switching leakage total
    set sum [lmap a $sum b [dict get $class_power $class] { expr {$a + $b} }]
    say [format "  %-26s %9.1f %11.1f %11.1f %11.3f %11.1f %7.2f%%" $words $count [expr {$internal * 1e6}] \
      [expr {$switching * 1e6}] [expr {$leakage * 1e6}] [expr {$total * 1e6}] [expr {100.0 * $total / [lindex $level_power 3]}]]
  }
  lassign $sum count internal switching leakage total
  say [format "  %-26s %9.1f %11.1f %11.1f %11.3f %11.1f %7.2f%%" "all hold buffers" $count [expr {$internal * 1e6}] \
    [expr {$switching * 1e6}] [expr {$leakage * 1e6}] [expr {$total * 1e6}] [expr {100.0 * $total / [lindex $level_power 3]}]]
  lassign $level_power internal switching leakage total
  say [format "  %-26s %9s %11.1f %11.1f %11.3f %11.1f" "$level, every instance" "" [expr {$internal * 1e6}] \
    [expr {$switching * 1e6}] [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}

# setup repair buffers of the top, by the net they serve
set group_names {
  symbols        "symbol inputs (u_input_stage, sym_in)"
  broadcast      "taps, long-term and ring sums (u_lms)"
  gradient       "gradient chain"
  power_history  "u_power_history"
  power_exchange "u_power_exchange and neighbour powers"
  block_power    "u_block_power"
  scan_en        "scan_en"
  reset          "reset tree"
  tile_outputs   "tile outputs"
  others         "others"
}

proc group_of_port {name} {
  switch -regexp -- $name {
    {^scan_en$} { return scan_en }
    {^(rst_n|presetn)$} { return reset }
    {^sym_in_} { return symbols }
    {^(north|south)_pwr_in} { return power_exchange }
  }
  return others
}

proc group_of_register {name} {
  set name [plain $name]
  switch -regexp -- $name {
    {reset} { return reset }
    {^u_input_stage\.} { return symbols }
    {^u_lms\.(taps|long|ring)} { return broadcast }
    {^u_lms\.(chain_register|accumulators)} { return gradient }
    {^u_power_history\.} { return power_history }
    {^u_power_exchange\.} { return power_exchange }
    {^u_block_power\.} { return block_power }
  }
  return others
}

proc group_of_macro_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {[string match chain_out* $pin]} { return gradient }
  if {[[[$iterm getInst] getMaster] getName] eq "nlpt_tile"} { return tile_outputs }
  return others
}

# a logic driver belongs to the group that most registers of its fan-in cone belong to
proc group_of_logic {inst} {
  if {[dict exists $::logic_groups $inst]} { return [dict get $::logic_groups $inst] }
  set votes {}
  set queue [list $inst]
  set seen [dict create $inst 1]
  set count 0
  while {[llength $queue] && [incr count] < 3000} {
    set queue [lassign $queue current]
    foreach input [inputs_of $current] {
      set net [$input getNet]
      if {[$net getSigType] in {CLOCK POWER GROUND}} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] { dict incr votes [group_of_port [$bterm getName]] }
        continue
      }
      set source [$driver getInst]
      if {[dict exists $seen $source]} continue
      dict set seen $source 1
      if {[[$source getMaster] isBlock]} {
        dict incr votes [group_of_macro_pin $driver]
      } elseif {[[$source getMaster] isSequential]} {
        dict incr votes [group_of_register [$source getName]]
      } else {
        lappend queue $source
      }
    }
  }
  set best others
  set most 0
  dict for {name count} $votes {
    if {$count > $most} { set best $name; set most $count }
  }
  dict set ::logic_groups $inst $best
  return $best
}
set logic_groups {}

# the original driver behind buffers and inverters: {group root net}
proc root_of {inst} {
  set steps 0
  while {[incr steps] < 500} {
    set net [[lindex [inputs_of $inst] 0] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      if {$bterm eq ""} { error "hold_census: [$inst getName] has an undriven input" }
      return [list [group_of_port [$bterm getName]] $net]
    }
    set source [$driver getInst]
    if {[is_repeater $source]} {
      set inst $source
      continue
    }
    if {[[$source getMaster] isBlock]} { return [list [group_of_macro_pin $driver] $net] }
    if {[[$source getMaster] isSequential]} { return [list [group_of_register [$source getName]] $net] }
    return [list [group_of_logic $source] $net]
  }
  error "hold_census: no original driver behind [$inst getName]"
}

# the pins that a net reaches through buffers and inverters
proc sinks_of {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[is_repeater $inst]} {
        foreach output [outputs_of $inst] { lappend queue [$output getNet] }
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

if {$level eq "nlpt"} {
  set members {}
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    lassign [root_of $inst] name net
    dict lappend members $name [$inst getName]
    dict set roots $name $net 1
  }
  if {![dict size $members]} { error "hold_census: the top has no setup repair buffers" }
  set sinks {}
  dict for {name nets} $roots {
    set found {}
    foreach net [dict keys $nets] { lappend found {*}[sinks_of $net] }
    dict set sinks $name [lsort -unique $found]
  }
}

proc sta_object {object} {
  if {[string match *dbBTerm* $object]} { return [get_ports [$object getName]] }
  sta::db_to_sta_pin $object
}

proc worst_setup {objects} {
  set worst ""
  set failing 0
  foreach object $objects {
    set slack [get_property [sta_object $object] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$slack < 0} { incr failing }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  list $worst $failing
}

if {$level eq "nlpt" && $group eq ""} {
  say ""
  say "5. setup repair buffers (rebuffer*) of the top, by the original driver of the net they serve"
  say [format "  %-16s %-40s %8s %8s %8s" group "drivers" cells nets sinks]
  foreach {name words} $group_names {
    if {![dict exists $members $name]} continue
    say [format "  %-16s %-40s %8d %8d %8d" $name $words [llength [dict get $members $name]] \
      [dict size [dict get $roots $name]] [llength [dict get $sinks $name]]]
  }
  say [format "  %-16s %-40s %8d" all "" [tcl::mathop::+ {*}[lmap {name list} $members { llength $list }]]]
}

if {$group ne ""} {
  # one group of setup repair buffers taken out
  if {![dict exists $group_names $group]} { error "hold_census: GROUP $group is none of [dict keys $group_names]" }
  if {![dict exists $members $group]} { error "hold_census: group $group has no setup repair buffers" }
  set names [dict get $members $group]
  set targets [dict get $sinks $group]
  lassign [worst_setup $targets] with with_failing
  # scan_en is held at 0 in function, so its sinks may have no setup path
  set with_words [expr {$with eq "" ? "none (unconstrained in function)" : [format "%.1f ps" $with]}]
  set slew_with [sta::max_slew_violation_count]
  set capacitance_with [sta::max_capacitance_violation_count]
  say ""
  say "5. group $group ([dict get $group_names $group]): [llength $names] setup repair buffers on [dict size [dict get $roots $group]] nets, [llength $targets] sinks"
  say [format "  with the buffers: worst setup slack %s at the sinks, %d sinks failing, %d slew and %d capacitance violations" \
    $with_words $with_failing $slew_with $capacitance_with]

  # an empty list would take out every buffer of the design
  if {![llength $names]} { error "hold_census: no buffer names for group $group" }
  remove_buffers $names
  set left 0
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} { incr left }
  }
  estimate_parasitics -placement
  lassign [worst_setup $targets] without without_failing
  set without_words [expr {$without eq "" ? "none (unconstrained in function)" : [format "%.1f ps" $without]}]
  if {($with eq "") != ($without eq "")} { error "hold_census: the sinks of $group changed from timed to untimed" }
  set slew_without [sta::max_slew_violation_count]
  set capacitance_without [sta::max_capacitance_violation_count]
  say [format "  without them (%d removed, %d kept): worst setup slack %s at the sinks, %d sinks failing, %d slew and %d capacitance violations" \
    [expr {[llength $names] - $left}] $left $without_words $without_failing $slew_without $capacitance_without]
  set change [expr {$with eq "" ? "none" : [format "%.1f ps" [expr {$without - $with}]]}]
  say [format "  group %s: cells %d, with %s, without %s, change %s, slew %d to %d, capacitance %d to %d" \
    $group [llength $names] $with_words $without_words $change $slew_with $slew_without $capacitance_with $capacitance_without]
}
close $report
