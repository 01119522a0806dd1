source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/nlpt_tile/settings.tcl

read_corner_views $flavours $dont_use $corners
read_db $build_dir/placed.odb
read_constraints $func_sdc
free_scan_enable $scan_enable

# clock gates
foreach gate [get_cells -hierarchical *u_icg] {
  replace_cell $gate $clock_gate
}
detailed_placement

# clock tree, its wires estimated on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_size $clock_leaf_size -distance_between_buffers $clock_buffer_distance \
  {*}[tool_options clock_tree]

# the chain again, leaf by leaf
lassign [scan_restitch $scan_input $scan_output] flops leaves removed
puts "scan chain: $flops flops stitched again over $leaves clock leaves, $removed buffers left idle removed"

# The port budgets count from the registers' mean clock arrival, which the
# constraints take from the tree once it is built and its wires estimated.
set ::clock_tree_built 1
source $rc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints $func_sdc
free_scan_enable $scan_enable

# repair at SS and FF, with the scan flops free to change size and flavour
unset_dont_use $scan_flops
repair_design
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_connect

estimate_parasitics -placement
check_legal
check_scan_chain $scan_input $scan_output
check_supplies
check_constraints
report_clock_tree 8_cts [dict keys $corners]
report_stage 8_cts
save_stage 8_cts
