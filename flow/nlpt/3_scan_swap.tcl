source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl

read_views $flavours $dont_use
read_macros
read_db $build_dir/2_floorplan.odb
read_constraints $func_sdc
free_top_scan_enable $scan_enable

# The common swap counts the tiles and register files among the registers
# without a scan twin, since their models are sequential. It has swapped
# every flop by then, so the check is made again here without the macros.
if {[catch {scan_swap $scan_enable} message] && ![string match "*registers have no scan twin*" $message]} {
  error $message
}
set left {}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} { incr swapped; continue }
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  error "[llength $left] registers have no scan twin, such as [lrange $left 0 4]"
}
puts "scan swap: $swapped flops"

check_top_constraints {*/SI}
report_stage 3_scan_swap
save_stage 3_scan_swap
