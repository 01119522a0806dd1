# deliberate test bug: the register behind sym_out_valid clocked straight from
# the clk port, past the tree

set top [expr {[info exists ::env(NLPT_BUILD)] ? $::env(NLPT_BUILD) : "build/nlpt"}]
read_db $top/final.odb
set block [ord::get_db_block]
set net [[$block findBTerm sym_out_valid] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "sym_out_valid has no driver" }
  if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
set clock [$driver findITerm CLK]
set root [[$block findBTerm clk] getNet]
# the tree's nets are held against edits
[$clock getNet] setDoNotTouch 0
$root setDoNotTouch 0
$clock disconnect
$clock connect $root
puts "fault: [$driver getName] clocked from the clk port"
write_db $top/final.odb
