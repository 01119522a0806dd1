# the routed tile's timing at one corner from its extracted parasitics: a
# timing model written as the top's is, and the latency of its registers
# reads CORNER, NETLIST, SPEF and OUT (a folder)

source flow/common/platform.tcl
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

foreach lib [cell_libs $corner {LVT RVT SLVT}] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design nlpt_tile
read_spef $::env(SPEF)

# the function constraints without the port drivers, which the top counts
# itself, and with scan_en free, so that the model holds both modes' arcs
set file [open constraints/nlpt_tile_func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
set file [open $out/model_$corner.sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $out/model_$corner.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

write_timing_model -library_name nlpt_tile_$corner $out/nlpt_tile_$corner.lib

# each register's rising clock edge, early and late, without the derates,
# which the model's clock tree paths leave out too
unset_timing_derate
set file [open $out/latency_$corner.txt w]
foreach pin [all_registers -clock_pins -edge_triggered] {
  puts $file [format "%s %.3f %.3f" [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $file
puts "tile_models $corner: model and latencies written to $out"
