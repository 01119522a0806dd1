source flow/common/stage.tcl
source flow/nlpt_tile/settings.tcl

read_views $flavours $dont_use
read_db $build_dir/4_power.odb
read_constraints $func_sdc
free_scan_enable $scan_enable

global_placement -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
check_macros
check_supplies
check_constraints {*/SI}
report_stage 5_global_place
save_stage 5_global_place
