source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/nlpt_tile/settings.tcl

read_corner_views $flavours $dont_use $corners
read_db $build_dir/10_eco.odb
set ::clock_tree_built 1
source $rc_file

# fill, every gap of every row
filler_placement $fill_cells
global_connect
check_legal
check_supplies
check_routing final

save_stage final 1
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v

# GDS by KLayout, with the kit's layouts of the cells as instances
exec klayout -zz -r flow/common/stream.py -rd platform=$platform_dir -rd def=$build_dir/final.def -rd out=$build_dir/final.gds \
  -rd lefs=[concat $tech_lef [cell_lefs $flavours]] -rd gds=[cell_gds $flavours] >@ stdout 2>@ stderr

# timing on extracted wires at SS and FF
extract_wires $build_dir/final.def $build_dir/final.spef
read_constraints $func_sdc
free_scan_enable $scan_enable
check_constraints
report_clock_tree final [dict keys $corners]
report_stage final
set file $build_dir/reports/final_summary.txt
file delete $file
foreach corner [dict keys $corners] {
  set line [format "%s: setup slack %.2f, tns %.2f, hold slack %.2f, tns %.2f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  tee -append -file $file [list puts $line]
  tee -append -file $file [list puts [format "%s: mean clock arrival %.1f" $corner [mean_clock_arrival clk $corner]]]
}
tee -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $file {report_wire_length -summary}
