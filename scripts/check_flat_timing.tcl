# flat timing of the macro at one corner and mode: the top's netlist with the
# tile's netlist in every lane, each level's extracted parasitics
# reads CORNER, MODE, TOP_NETLIST, TILE_NETLIST, TOP_SPEF and TILE_SPEF, and
# REPORT for the worst paths; an empty SPEF leaves that level's wires out,
# and the check then fails

source flow/common/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set label "$corner $mode"
if {![info exists ::env(TILE_VIEWS)]} {
  set ::env(TILE_VIEWS) build/nlpt_tile/abstract
}
source flow/nlpt/settings.tcl

foreach lib [cell_libs $corner {LVT RVT SLVT}] { read_liberty $lib }
read_liberty [lindex [macro_libs $corner] 1]
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier nlpt

set faults 0
proc fail {text} {
  puts "FAIL flat_timing $::label: $text"
  incr ::faults
}

# parasitics, the tile's once for each lane
set lanes {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend lanes "g_lane\[$lane\].u_tile"
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
} else {
  fail "no extracted parasitics of the top"
}
if {$::env(TILE_SPEF) ne ""} {
  foreach lane $lanes { read_spef -path $lane $::env(TILE_SPEF) }
} else {
  fail "no extracted parasitics of the tile"
}

set ::clock_tree_built 1
read_sdc constraints/nlpt_$mode.sdc
set_propagated_clock [all_clocks]
tee -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] || ![regexp {Found (\d+) partially} $annotation -> partly]} {
  fail "the parasitic annotation report was not read"
} else {
  puts "flat_timing $label: [llength [get_cells -hierarchical *]] instances, $unannotated drivers without parasitics and $partly with some"
}

# slack
set figures {}
foreach {side word} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns]} {
    fail "no $word slack"
    continue
  }
  set line [format "%s: worst slack %.1f ps, total negative %.1f ps" $word $wns $tns]
  if {$wns < 0} {
    fail $line
  } else {
    puts "flat_timing $label: $line"
  }
  tee -variable ends [list report_checks -path_delay $side -group_path_count 5 -format end]
  set rows {}
  foreach row [split $ends \n] {
    if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $row -> endpoint required arrival slack]} {
      lappend rows [list $slack [string map {\\ {}} $endpoint]]
    }
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    puts [format "flat_timing %s: %s end %s, slack %.1f ps" $label $word [lindex $row 1] [lindex $row 0]]
  }
}

tee -quiet -file $::env(REPORT) {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}}
tee -quiet -append -file $::env(REPORT) {report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}}

if {$faults} {
  puts "FAIL flat_timing $label: $faults faults"
  exit 1
}
puts "PASS flat_timing $label"
