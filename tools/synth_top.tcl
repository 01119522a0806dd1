# gatesyn tools/synth_top.tcl OUTPUT_FOLDER
# reads RTL_FILES, THREADS, TILE_LEF and TILE_LIB_SS; the tiles and the
# register files stay black boxes with their own views

set out [lindex $argv 0]
file mkdir $out

source flow/common/platform.tcl
source flow/nlpt/settings.tcl

set_thread_count $::env(THREADS)

# libraries, cells first since the first one sets the units
foreach lib [cell_libs SS $flavours] { read_liberty $lib }
foreach lib [macro_libs SS] { read_liberty $lib }
set_dont_use $dont_use
read_lef $tech_lef
read_lef [cell_lefs $flavours]
read_lef $macro_lefs

# design
read_rtl -top $design -blackbox nlpt_tile -ignore_assertions $::env(RTL_FILES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $func_sdc
# The port budgets count from the registers' mean clock arrival, which the
# constraints only name once the tree is built. A latency of zero keeps them
# so here, where the tree would else be added to every input and taken from
# every output.
set_clock_latency 0 [get_clocks {clk pclk}]

synthesize -stages $out/stages

# results
write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
