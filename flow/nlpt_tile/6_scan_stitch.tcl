source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/nlpt_tile/settings.tcl

read_views $flavours $dont_use
read_db $build_dir/5_global_place.odb
read_constraints $func_sdc
free_scan_enable $scan_enable

puts "spares: [insert_spares $spare_radius $spare_mix $spare_flops $spare_tie] groups"
# a spare flop, with its D tied, never ends the chain
puts "scan chain: [scan_stitch $scan_input $scan_output {spare_*}] flops"

estimate_parasitics -placement
check_scan_chain $scan_input $scan_output
check_constraints
report_stage 6_scan_stitch
save_stage 6_scan_stitch
