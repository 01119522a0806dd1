# procs that every layout stage of either level uses

source flow/common/platform.tcl

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

proc read_views {flavours dont_use {corner SS}} {
  read_lef $::tech_lef
  foreach lef [cell_lefs $flavours] { read_lef $lef }
  foreach lib [cell_libs $corner $flavours] { read_liberty $lib }
  set_dont_use $dont_use
}

# Several corners in one session, given as pairs of a name and the kit's
# corner, such as {slow SS fast FF}. Each corner reads its own libraries.
proc read_corner_views {flavours dont_use corners} {
  read_lef $::tech_lef
  foreach lef [cell_lefs $flavours] { read_lef $lef }
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach lib [cell_libs $corner $flavours] { read_liberty -corner $name $lib }
  }
  set_dont_use $dont_use
}

# Options that only the team's layout tool has come from a hook in tools/,
# named by LAYOUT_HOOKS. Without one, steps take the plain commands' defaults.
proc tool_options {step} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# A warning while the constraints are read (a name that matches nothing, an
# option that is dropped) stops the stage, since timing would else go on
# without that constraint. Once the tree is built the constraints time the
# design, and the FF libraries then warn of arcs that they lack (STA-1122),
# which is no fault of the constraints.
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  set log [regsub -all -line {^.*STA-1122.*$} $log {}]
  if {[regexp -nocase -line {^\[?(warning|error)} $log]} {
    error "$sdc was not read cleanly, see the messages above"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    check_reference clk
  } else {
    source $::rc_file
  }
}

# Once the tree is built, the port budgets count from the register nearest
# the mean clock arrival, which the constraints pick while they are read. The
# stage must estimate or extract its wires first, since a register picked on
# a tree without wires lay 9 ps from the mean on the tile's global routes and
# hold repair then padded input paths that sign-off does not ask it to. The
# stage stops when the pick lies more than 2 ps from the mean at a corner.
set reference_bound 2.0

proc check_reference {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference register for $clock: its tree gives no arrivals"
  }
  set pin [lindex $words $at+1]
  set offsets {}
  set worst 0.0
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set offset [expr {[dict get $pins $pin] - $mean}]
    lappend offsets [format "%s %+.1f ps" $corner $offset]
    set worst [expr {max($worst, abs($offset))}]
    set count [dict size $pins]
  }
  puts "reference $clock: [get_full_name $pin], [join $offsets {, }] from the mean of $count registers"
  if {$worst > $::reference_bound} {
    error "the reference register of $clock lies [format %.1f $worst] ps from the mean, past $::reference_bound ps"
  }
}

# The scan enable is held by case analysis in each mode's constraints. The
# layout times it as a plain input instead, so that its buffer tree and the
# scan paths are built and repaired together with the functional ones.
proc free_scan_enable {port} {
  unset_case_analysis [get_ports $port]
}

# Every warning of check_setup stops the stage. Unconstrained endpoints that
# match a pattern of open_pins (scan inputs before the stitch) pass.
proc check_constraints {{open_pins {}}} {
  tee -variable log {check_setup -verbose}
  set faults {}
  set listing 0
  foreach line [split $log \n] {
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^\s} $line]} {
      if {!$listing || ![matches_any [string trim $line] $open_pins]} {
        lappend faults $line
      }
    } else {
      set listing [regexp {unconstrained endpoint} $line]
      if {!$listing} {
        lappend faults $line
      }
    }
  }
  if {[llength $faults]} {
    error "the constraints leave gaps: [join [lrange $faults 0 9] {; }]"
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# every supply pin of every instance on a supply net of its kind
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
  }
}

# macros placed, inside the core, on the manufacturing grid and clear of
# each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

proc check_legal {} {
  tee -variable log {check_placement -verbose}
  if {[regexp -nocase {error|violation|fail} $log]} {
    error "the placement is not legal, see the messages above"
  }
  check_macros
}

proc report_stage {name} {
  set file $::build_dir/reports/$name.txt
  file delete $file
  foreach command {
    report_design_area
    {report_worst_slack -max}
    report_tns
    {report_worst_slack -min}
    {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}}
  } {
    tee -append -file $file $command
  }
}

# Extraction by OpenROAD from a DEF of the routed design, which gives the
# same parasitics as sign-off. The layout tool's own extraction read the
# tile's inputs up to 10 ps apart from it. The timer reads the result as SPEF.
proc extract_wires {def spef} {
  exec env DESIGN=$::design DEF=$def SPEF=$spef \
    openroad -no_splash -threads 1 -exit flow/common/extract.tcl >@ stdout 2>@ stderr
  read_spef $spef
}

# Hold repair alone may use the kit's hold buffers (HB1xp67 to HB4xp67),
# which the dont-use list bars with every other *xp* cell. They give about
# twice the delay of a BUFx2 to BUFx4 of the same area, and setup and design
# repair must not take them as buffers.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# setup, hold, slew, capacitance and fanout misses at every corner
proc timing_misses {} {
  set misses {}
  if {[worst_slack -max] < 0} { lappend misses setup }
  if {[worst_slack -min] < 0} { lappend misses hold }
  if {[sta::max_slew_violation_count]} { lappend misses slew }
  if {[sta::max_capacitance_violation_count]} { lappend misses capacitance }
  if {[sta::max_fanout_violation_count]} { lappend misses fanout }
  return $misses
}

# The router's own check over the whole die; every marker stops the stage.
proc check_routing {name} {
  set file $::build_dir/reports/${name}_drc.rpt
  file delete $file
  drt::check_drc -output_file $file
  set block [ord::get_db_block]
  set count 0
  foreach category [$block getMarkerCategories] {
    incr count [$category getMarkerCount]
  }
  if {$count} {
    error "$count routing violations, see $file"
  }
}

# insertion delay and skew of every clock at each corner
proc report_clock_tree {name corners} {
  set file $::build_dir/reports/${name}_clock.txt
  file delete $file
  foreach corner $corners {
    tee -append -file $file [list report_clock_latency -corner $corner]
    tee -append -file $file [list report_clock_skew -corner $corner]
  }
}

proc save_stage {name {def 0}} {
  write_db $::build_dir/$name.odb
  if {$def} {
    write_def $::build_dir/$name.def
  }
}
