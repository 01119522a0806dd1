# a picture of the placed top from its DEF, drawn without a window
# reads DEF and IMAGE

source flow/common/platform.tcl
source flow/nlpt/settings.tcl

read_lef $tech_lef
foreach lef [cell_lefs $flavours] { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)
# the mesh would hide the cells
save_image -resolution 0.1 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE)
