# prints the cell libraries of a corner and flavours: CORNER FLAVOUR..
source flow/common/platform.tcl
puts [cell_libs [lindex $argv 0] [lrange $argv 1 end]]
