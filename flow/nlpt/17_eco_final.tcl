source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl
source flow/nlpt/clock.tcl

read_top_corners
read_db $build_dir/16_eco.odb
set ::clock_tree_built 1
top_wires

# release 1.3's fill stands, as every cell does
check_legal
check_supplies
check_routing final

save_stage final 1
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v

# GDS by KLayout: the kit's cells and the tile as instances, the register
# files as black boxes
exec klayout -zz -r flow/nlpt/stream.py -rd platform=$platform_dir -rd def=$build_dir/final.def \
  -rd out=$build_dir/final.gds -rd lefs=[concat $tech_lef [cell_lefs $flavours] $macro_lefs] \
  -rd gds=[concat [cell_gds $flavours] $::env(TILE_GDS)] -rd empty=fakeregfile_64x64 >@ stdout 2>@ stderr

# timing on the extracted wires at SS and FF, with the ECO's crossing
extract_top_wires $build_dir/final.def $build_dir/final.spef
read_top_constraints $func_sdc
read_top_constraints $::env(ECO_SDC)
free_top_scan_enable $scan_enable
set_propagated_clock [all_clocks]
check_top_constraints [unread_inputs]
report_top_latency $build_dir/reports/final_clock_latency.txt $interfaces [clock_taps]
report_stage final
set file $build_dir/reports/final_summary.txt
file delete $file
foreach corner {slow fast} {
  tee -append -file $file [list puts [format "%s: setup slack %.2f, tns %.2f, hold slack %.2f, tns %.2f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]]
}
tee -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $file {report_wire_length -summary}

# the worst setup path at SS and hold path at FF through each pin that the
# ECO connected, its spares' and the released cells'
source $build_dir/eco_plan.tcl
proc worst_path {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set file [open $build_dir/reports/final_eco_paths.txt w]
puts $file "pin setup_SS_ps start end | hold_FF_ps start end"
foreach pin [lsort -unique [lmap edit $eco_edits { string cat [lindex $edit 0]/[lindex $edit 1] }]] {
  puts $file "$pin [worst_path [get_pins $pin] max slow] | [worst_path [get_pins $pin] min fast]"
}
close $file
