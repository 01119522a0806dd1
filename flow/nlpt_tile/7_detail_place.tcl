source flow/common/stage.tcl
source flow/common/spares.tcl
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

# spare groups for registers moved past the bound, then every group held
puts "spares: [repair_spare_cover $spare_bound $spare_radius $spare_mix $spare_flops $spare_tie] groups added"
detailed_placement
hold_spares
global_connect

estimate_parasitics -placement
check_legal
check_scan_chain $scan_input $scan_output
check_supplies
check_constraints
report_stage placed
save_stage placed 1
