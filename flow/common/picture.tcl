# a picture of a layout from its DEF, drawn without a window
# reads DESIGN, DEF and IMAGE

source flow/common/platform.tcl
source flow/$::env(DESIGN)/settings.tcl

read_lef $tech_lef
foreach lef [cell_lefs $flavours] { read_lef $lef }
read_def $::env(DEF)
save_image -resolution 0.05 $::env(IMAGE)
