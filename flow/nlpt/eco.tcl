# procs of the metal-only ECO on release 1.3's routed top

# A pin moves to a net of the plan. Spare inputs sit on their group's tie
# net, which is held, so its dont_touch is opened for the move.
proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "the plan's net $name is not in the database"
  }
  return $net
}

# every shape of a net's routing, as text, for the comparison after routing
proc eco_wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes "[$via getName] [$shape getViaXY]"
    } else {
      lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [join $shapes ";"]
}

# The router keeps clear of every net's routing but routes only regular
# nets, so each held net is made special for the route and plain again
# after it.
proc eco_hold_net {net} {
  $net setSpecial
}

proc eco_release_net {net} {
  $net clearSpecial
}
