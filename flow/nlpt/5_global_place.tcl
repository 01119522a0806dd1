source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl

read_views $flavours $dont_use
read_macros
read_db $build_dir/4_power.odb
read_constraints $func_sdc
top_wire_rc
free_top_scan_enable $scan_enable

# Timing weights the nets, but the placer keeps none of its trial buffers.
# Under ideal clocks it left about 16,000 of them, most on paths that the
# repairs after placement and after the tree meet without them.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# the registers placed by lane may move again, in legalization and repair
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

estimate_parasitics -placement
check_top_constraints {*/SI}
report_stage 5_global_place
save_stage 5_global_place
