source flow/common/stage.tcl
source flow/nlpt/settings.tcl

# the database to map: the placed top, or another one given by PIN_MAP_DB
set db_file [expr {[info exists ::env(PIN_MAP_DB)] ? $::env(PIN_MAP_DB) : "$build_dir/placed.odb"}]
read_db $db_file
set block [ord::get_db_block]
set die_x [[$block getDieArea] xMin]

# x offset from the die's west edge, layer and edge of a port's pin
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { error "$name has [llength $pins] pins" }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} { error "$name has [llength $boxes] shapes" }
  set box [lindex $boxes 0]
  set die [$::block getDieArea]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge none
  }
  list [expr {([$box xMin] + [$box xMax]) / 2 - $::die_x}] [[$box getTechLayer] getName] $edge [expr {[$box xMax] - [$box xMin]}]
}

# North and south pins that abut on the neighbors: each pair must share its
# x offset, layer and width, and lie on its own edge.
set map [open $build_dir/pin_map.csv w]
puts $map "field,north_port,south_port,x_um,layer"
set faults {}
set fields [llength [get_ports {north_pwr_out[*]}]]
if {$fields != [llength [get_ports {north_pwr_in[*]}]] || $fields == 0} {
  error "the neighbor power ports differ in width"
}
for {set field 0} {$field < $fields} {incr field} {
  foreach {north south} [list north_pwr_out\[$field\] south_pwr_in\[$field\] north_pwr_in\[$field\] south_pwr_out\[$field\]] {
    lassign [pin_place $north] north_x north_layer north_edge north_width
    lassign [pin_place $south] south_x south_layer south_edge south_width
    if {$north_edge ne "north" || $south_edge ne "south"} {
      lappend faults "$north on the $north_edge edge, $south on the $south_edge edge"
    }
    if {$north_x != $south_x || $north_layer ne $south_layer || $north_width != $south_width} {
      lappend faults "$north at [ord::dbu_to_microns $north_x] um on $north_layer, $south at [ord::dbu_to_microns $south_x] um on $south_layer"
    }
    puts $map [format "%d,%s,%s,%.3f,%s" $field $north $south [ord::dbu_to_microns $north_x] $north_layer]
  }
}
close $map
if {[llength $faults]} {
  error "[llength $faults] abutment pairs differ: [join [lrange $faults 0 4] {; }]"
}
puts "pin map: [expr {2 * $fields}] abutment pairs match"
