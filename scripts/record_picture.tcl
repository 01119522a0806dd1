# a small picture of a layout for a run record, drawn without a window
# reads DEF, IMAGE, WIDTH_UM_PER_PIXEL and, for the top, MACRO_LEFS and
# HIDDEN_LAYERS

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [cell_lefs {LVT RVT SLVT}] { read_lef $lef }
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# The supply nets would hide the cells, and so would the top's M6 and M7
# wires, which run over the whole tile column.
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false}]
if {[info exists ::env(HIDDEN_LAYERS)]} {
  foreach layer $::env(HIDDEN_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -resolution $::env(WIDTH_UM_PER_PIXEL) {*}$options $::env(IMAGE)
