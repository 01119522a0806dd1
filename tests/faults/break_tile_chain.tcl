# deliberate test bug: a flop in the middle of the tile's chain loses its scan input

read_db build/nlpt_tile/placed.odb
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend flops [$inst getName] }
}
set flop [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
[$flop findITerm SI] disconnect
puts "fault: [$flop getName] has no scan input"
write_db build/nlpt_tile/placed.odb
