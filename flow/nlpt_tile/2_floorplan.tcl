source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/nlpt_tile/settings.tcl

read_views $flavours $dont_use
read_verilog $build_dir/1_synth/netlist.v
link_design $design
read_constraints $func_sdc
free_scan_enable $scan_enable
check_constraints

# cell area with every flop counted as its scan twin
set db [ord::get_db]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# outline
set sites [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($cell_area / $utilization / $core_width / $row_height))}]
if {[info exists core_rows]} {
  puts [format "outline: %d rows as set, %d at %.0f%% now" $core_rows $rows [expr {100 * $utilization}]]
  set rows $core_rows
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 with scan, %.1f%% of the core" \
  $die_width $die_height $core_width $core_height $cell_area [expr {100 * $core_utilization}]]
if {$core_utilization > $max_utilization} {
  error "the cells fill [format %.1f [expr {100 * $core_utilization}]]% of the core, over [expr {100 * $max_utilization}]%: derive the outline anew"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file
set_routing_layers -signal $signal_layers

# pins
place_pin_table $pin_table

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

check_macros
report_stage 2_floorplan
save_stage 2_floorplan
