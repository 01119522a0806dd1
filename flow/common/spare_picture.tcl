# a picture of a level's final layout with its spare groups highlighted; run
# with the viewer on an offscreen display, since highlights need it
# reads DESIGN, DEF and IMAGE

source flow/common/platform.tcl
source flow/$::env(DESIGN)/settings.tcl

read_lef $tech_lef
foreach lef [cell_lefs $flavours] { read_lef $lef }
if {[info exists macro_lefs]} {
  foreach lef $macro_lefs { read_lef $lef }
}
read_def $::env(DEF)

# flop groups and the tile's mixed groups in the first colour, gate groups in
# the second
set flops 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_g* $name]} {
    gui::highlight_inst $name 1
    incr gates
  } elseif {[string match spare_* $name]} {
    gui::highlight_inst $name 0
    incr flops
  }
}
if {!$flops && !$gates} {
  error "$::env(DEF) holds no spare cell"
}
puts "spare picture: $flops cells of flop or mixed groups and $gates of gate groups highlighted"

# the supply mesh and the wires would hide the cells
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
lappend options -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::fit
save_image -resolution [expr {$::env(DESIGN) eq "nlpt" ? 0.1 : 0.04}] {*}$options $::env(IMAGE)
