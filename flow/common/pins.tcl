# ports of the design by group (bus name), bits in index order
proc port_groups {} {
  set groups {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> group index]} {
      error "port $name has no group"
    }
    if {$index eq ""} {
      set index 0
    }
    dict lappend groups $group [list $index $name]
  }
  dict map {group bits} $groups { lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 } }
}

# Each row of the table spreads one group evenly from the first to the last
# share of its edge, counted from the west or south end. Every port of the
# design must have a row, so a new port stops the floorplan.
proc place_pin_table {table} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x0 [ord::dbu_to_microns [$die xMin]]
  set y0 [ord::dbu_to_microns [$die yMin]]
  set x1 [ord::dbu_to_microns [$die xMax]]
  set y1 [ord::dbu_to_microns [$die yMax]]
  set groups [port_groups]

  foreach {group edge layer first last} $table {
    if {![dict exists $groups $group]} {
      error "the pin table names $group, which is no port"
    }
    set ports [dict get $groups $group]
    dict unset groups $group
    set count [llength $ports]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set depth [expr {10 * $width}]

    set k 0
    foreach port $ports {
      if {$count == 1} {
        set share $first
      } else {
        set share [expr {$first + ($last - $first) * $k / ($count - 1.0)}]
      }
      switch $edge {
        north { set location [list [expr {$x0 + $share * ($x1 - $x0)}] $y1]; set size [list $width $depth] }
        south { set location [list [expr {$x0 + $share * ($x1 - $x0)}] $y0]; set size [list $width $depth] }
        west  { set location [list $x0 [expr {$y0 + $share * ($y1 - $y0)}]]; set size [list $depth $width] }
        east  { set location [list $x1 [expr {$y0 + $share * ($y1 - $y0)}]]; set size [list $depth $width] }
        default { error "the pin table gives $group the edge $edge" }
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr k
    }
  }

  if {[dict size $groups]} {
    error "the pin table has no row for [dict keys $groups]"
  }
}
