source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl
source flow/nlpt/eco.tcl

# release 1.3's final top, fill and all
read_top_corners
read_db $::env(BASE_DIR)/final.odb
source $build_dir/eco_plan.tcl
set block [ord::get_db_block]

# the database must be the layout whose DEF the base's digest names
write_def $build_dir/base.def
set digest [lindex [exec sha256sum $build_dir/base.def] 0]
set file [open eco/release_1_3.sha256]
set expected [lindex [regexp -inline -line {^(\S+)\s+build/nlpt/final.def$} [read $file]] 1]
close $file
if {$digest ne $expected} {
  error "$::env(BASE_DIR)/final.odb is not release 1.3's layout: its DEF has digest $digest"
}
file delete $build_dir/base.def

# the plan: spares opened, their output nets made, pins moved
foreach name $eco_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the plan's spare $name is not in the database"
  }
  $inst setDoNotTouch 0
}
foreach rename $eco_renames {
  lassign $rename old new
  [eco_net $old] rename $new
}
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
foreach edit $eco_edits {
  lassign $edit inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "the plan's cell $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  eco_connect $iterm [eco_net $net_name]
}
puts "eco: [llength $eco_spares] spares used, [llength $eco_edits] pins moved, [llength $eco_changed_nets] nets changed"

# The changed nets lose their routing, and every other routed net is held
# (eco_hold_net) while they are routed, so that nothing else moves.
set changed {}
foreach name $eco_changed_nets {
  set net [eco_net $name]
  dict set changed $net 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held {}
set before {}
foreach net [$block getNets] {
  if {[dict exists $changed $net] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set before $net [eco_wire_text $net]
  eco_hold_net $net
  lappend held $net
}
puts "eco: [llength $held] nets held"

set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
global_route -verbose
set_thread_count [expr {min([thread_count], $route_threads)}]
detailed_route -output_drc $build_dir/reports/16_eco_drc.rpt -verbose 1

foreach net $held {
  eco_release_net $net
}

# nothing but the changed nets was routed again
set moved 0
dict for {net text} $before {
  if {[eco_wire_text $net] ne $text} {
    puts "eco: [$net getName] was routed again"
    incr moved
  }
}
if {$moved} {
  error "$moved held nets changed their routing"
}
set open 0
foreach name $eco_changed_nets {
  set net [eco_net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco: $name has no routing"
    incr open
  }
}
if {$open} {
  error "$open changed nets were left unrouted"
}
puts "eco: [llength $eco_changed_nets] nets routed, every other net as in release 1.3"

check_legal
check_supplies
save_stage 16_eco 1
