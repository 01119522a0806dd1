# gatesyn tools/synth.tcl DESIGN OUTPUT_FOLDER
# reads RTL_FILES and THREADS

lassign $argv design out
file mkdir $out

source flow/common/platform.tcl
source flow/$design/settings.tcl

set_thread_count $::env(THREADS)

# libraries
foreach lib [cell_libs SS $flavours] { read_liberty $lib }
set_dont_use $dont_use
read_lef $tech_lef
read_lef [cell_lefs $flavours]

# design
read_rtl -top $design -ignore_assertions $::env(RTL_FILES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $func_sdc
# The port budgets count from the registers' mean clock arrival, which the
# constraints only name once the tree is built. A latency of zero keeps them
# so here, where the tree would else be added to every input and taken from
# every output.
set_clock_latency 0 [get_clocks clk]

synthesize -stages $out/stages

# results
write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
