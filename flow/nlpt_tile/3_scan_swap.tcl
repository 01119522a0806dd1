source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/nlpt_tile/settings.tcl

read_views $flavours $dont_use
read_db $build_dir/2_floorplan.odb
read_constraints $func_sdc
free_scan_enable $scan_enable

puts "scan swap: [scan_swap $scan_enable] flops"

check_constraints {*/SI}
report_stage 3_scan_swap
save_stage 3_scan_swap
