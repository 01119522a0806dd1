# deliberate test bug: a scan flop of the top placed over tile 5

read_db build/nlpt/placed.odb
set block [ord::get_db_block]
set box [[$block findInst {g_lane\[5\].u_tile}] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SI] ne "NULL"} break
}
$inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "fault: [$inst getName] over tile 5"
write_db build/nlpt/placed.odb
