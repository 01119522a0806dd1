# run with the viewer on an offscreen display, since highlights need it

source flow/common/platform.tcl
source flow/nlpt/settings.tcl

read_lef $tech_lef
foreach lef [cell_lefs $flavours] { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# the spares that the ECO used, and the released cells that it rewired
source $::env(PLAN)
set rewired {}
foreach edit $eco_edits {
  set name [lindex $edit 0]
  if {![string match spare_* $name]} {
    dict set rewired $name 1
  }
}
foreach name $eco_spares {
  gui::highlight_inst $name 0
}
foreach name [dict keys $rewired] {
  gui::highlight_inst $name 1
}
foreach name $eco_changed_nets {
  select -type Net -name $name -highlight 2
}

# the supply mesh and the wires would hide the cells
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} -display_option {{Instances/Physical/Fill cell} false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
gui::fit
save_image -resolution $resolution {*}$options $::env(IMAGE)
