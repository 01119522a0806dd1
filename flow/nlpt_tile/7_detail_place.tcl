source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/nlpt_tile/settings.tcl

read_views $flavours $dont_use
read_db $build_dir/6_scan_stitch.odb
read_constraints $func_sdc
free_scan_enable $scan_enable

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
global_connect

estimate_parasitics -placement
check_legal
check_scan_chain $scan_input $scan_output
check_supplies
check_constraints
report_stage placed
save_stage placed 1
