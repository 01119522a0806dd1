# the routed macro's timing at one corner, flat, with each level's extracted
# parasitics: a timing model written as the macro's own is, the latency of
# every register, and the arcs that rest on the register files' model
# reads CORNER, TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF and OUT (a folder)

source flow/common/platform.tcl
source scripts/model_timing.tcl
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
if {![info exists ::env(TILE_VIEWS)]} {
  set ::env(TILE_VIEWS) build/nlpt_tile/abstract
}
source flow/nlpt/settings.tcl

foreach lib [cell_libs $corner {LVT RVT SLVT}] { read_liberty $lib }
set register_file fakeregfile_64x64
read_liberty $platform_dir/lib/NLDM/$register_file.lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier nlpt

# parasitics, the tile's once for each lane
read_spef $::env(TOP_SPEF)
for {set lane 0} {$lane < 16} {incr lane} {
  read_spef -path "g_lane\[$lane\].u_tile" $::env(TILE_SPEF)
}

read_model_constraints $func_sdc $out/model_$corner.sdc
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]

tee -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] || ![regexp {Found (\d+) partially} $annotation -> partly]} {
  error "the parasitic annotation report was not read"
}
puts "macro_models $corner: [llength [get_cells -hierarchical *]] instances, $unannotated drivers without parasitics and $partly with some"

write_timing_model -library_name nlpt_$corner $out/nlpt_$corner.lib

# The register files have a typical model only. A port whose first or last
# register is one of them, and a clock whose shortest period is set by a
# path from or to one, gets figures that are estimates at SS and FF.
set files [get_cells -hierarchical * -filter "ref_name == $register_file"]
set file_pins {}
foreach pin [get_pins -of_objects $files] {
  dict set file_pins [get_full_name $pin] 1
}
proc at_register_file {pins} {
  foreach pin $pins {
    if {[dict exists $::file_pins [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set estimates {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  if {[at_register_file $ends]} {
    lappend estimates "$name *"
  }
}
set starts [concat [all_registers -clock_pins] [get_pins -of_objects $files -filter "direction == input"]]
set ends [concat [all_registers -data_pins] [get_pins -of_objects $files -filter "direction == input"]]
foreach clock [all_clocks] {
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -path_group [get_name $clock] -from $starts -to $ends] {
    if {[at_register_file [list [get_property $path startpoint] [get_property $path endpoint]]]} {
      lappend estimates "[get_full_name [get_property $clock sources]] minimum_period"
    }
  }
}
set channel [open $out/estimates_$corner.txt w]
puts $channel "# [llength $files] register files"
foreach line $estimates {
  puts $channel $line
}
close $channel

write_clock_arrivals $out/latency_$corner.txt
puts "macro_models $corner: model, latencies and [llength $estimates] estimated arcs written to $out"
