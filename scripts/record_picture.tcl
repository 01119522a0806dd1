# a small picture of a layout for a run record, drawn without a window
# reads DEF, IMAGE, WIDTH_UM_PER_PIXEL and, for the top, MACRO_LEFS

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [cell_lefs {LVT RVT SLVT}] { read_lef $lef }
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# the supply mesh would hide the cells
save_image -resolution $::env(WIDTH_UM_PER_PIXEL) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(IMAGE)
