# floorplan and scan targets of one level, on its placed database
# reads DESIGN (nlpt_tile or nlpt) and DB

source flow/common/platform.tcl
set design $::env(DESIGN)
if {$design ni {nlpt_tile nlpt}} {
  error "DESIGN is $design, not nlpt_tile or nlpt"
}
if {![info exists ::env(TILE_VIEWS)]} {
  set ::env(TILE_VIEWS) build/nlpt_tile/abstract
}
source flow/$design/settings.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults 0

proc fail {text} {
  puts "FAIL floorplan $::design: $text"
  incr ::faults
}

proc say {text} {
  puts "floorplan $::design: $text"
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is no metal layer"
  }
  return $number
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc is_scan_flop {inst} {
  expr {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SI] ne "NULL"}
}

proc is_repeater {inst} {
  regexp $::repeater_cells [[$inst getMaster] getName]
}

set die [$block getDieArea]
set core [$block getCoreArea]
say [format "die %.3f x %.3f um, %d instances" [um [$die dx]] [um [$die dy]] [llength [$block getInsts]]]

# utilization
# The outline is derived from the synthesized cells at 58%. Repair and
# buffering add cells after that, and the floorplan stops above 62%, where the
# outline must be derived anew, so the placed tile may lie 4 points above the
# target. More than 4 points below it, all 16 copies carry rows that nothing
# needs, so the outline must shrink.
if {$design eq "nlpt_tile"} {
  set target 58.0
  set tolerance 4.0
  if {abs(100 * $utilization - $target) > 1e-6} {
    fail "the settings give a utilization of [expr {100 * $utilization}]%, not $target%"
  }
  set area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $cell}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $cell}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set measured [expr {100 * $area / $core_area}]
  set line [format "utilization %.1f%% with the spares, %.1f%% without (target %.0f%%, %.0f to %.0f%%)" \
    $measured [expr {100 * ($area - $spare_area) / $core_area}] $target \
    [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
  if {abs($measured - $target) > $tolerance} {
    fail $line
  } else {
    say $line
  }
}

# tiles and register files
proc tiles {} {
  set tiles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "nlpt_tile"} continue
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> lane]} {
      error "tile [$inst getName] has no lane in its name"
    }
    dict set tiles $lane $inst
  }
  return $tiles
}

proc srams {} {
  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "register file [$inst getName] has no index in its name"
    }
    dict set srams $index $inst
  }
  return $srams
}

proc box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$design eq "nlpt"} {
  set tiles [tiles]
  set srams [srams]
  set lanes {}
  for {set lane 0} {$lane < 16} {incr lane} { lappend lanes $lane }
  if {[lsort -integer [dict keys $tiles]] ne $lanes} {
    error "tiles [lsort -integer [dict keys $tiles]], not 0 to 15"
  }
  if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
    error "register files [lsort -integer [dict keys $srams]], not 0 to 7"
  }

  # tile column: R0, one x, lane 0 north, channels of at most 10 um
  set limit 10.0
  if {$channel > $limit} {
    fail "the settings give channels of $channel um, over $limit um"
  }
  lassign [box [dict get $tiles 0]] column_x0 - column_x1 -
  set widest 0.0
  for {set lane 0} {$lane < 16} {incr lane} {
    set tile [dict get $tiles $lane]
    lassign [box $tile] x0 y0 x1 y1
    if {[$tile getOrient] ne "R0"} {
      fail "[$tile getName] is placed [$tile getOrient], not R0"
    }
    if {$x0 != $column_x0} {
      fail "[$tile getName] is [format %.3f [um [expr {$x0 - $column_x0}]]] um off the column"
    }
    if {$lane == 15} continue
    lassign [box [dict get $tiles [expr {$lane + 1}]]] - - - below
    set gap [um [expr {$y0 - $below}]]
    set widest [expr {max($widest, $gap)}]
    if {$gap < 0} {
      fail "tile $lane lies [format %.3f [expr {-$gap}]] um below tile [expr {$lane + 1}], not north of it"
    } elseif {$gap > $limit} {
      fail [format "the channel below tile %d is %.3f um, over %.0f um" $lane $gap $limit]
    }
  }
  say [format "tiles R0 in lane order, widest channel %.3f um (at most %.0f um)" $widest $limit]

  # register file k west of the column beside tiles 2k and 2k+1, pins west
  dict for {index sram} $srams {
    lassign [box $sram] x0 y0 x1 y1
    if {$x1 > $column_x0} {
      fail "register file $index reaches [format %.3f [um [expr {$x1 - $column_x0}]]] um into the column"
    }
    foreach lane [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      lassign [box [dict get $tiles $lane]] - ty0 - ty1
      if {$y1 <= $ty0 || $ty1 <= $y0} {
        fail "register file $index is not beside tile $lane"
      }
    }
    foreach iterm [$sram getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] - $x0 > [ord::microns_to_dbu 0.5]} {
        fail "register file $index ([$sram getOrient]) has [[$iterm getMTerm] getName] [format %.3f [um [expr {[$pin xMin] - $x0}]]] um from its west edge"
        break
      }
    }
  }
  say "register files beside tiles 2k and 2k+1, pins west"

  # keep-outs: no standard cell over a macro or inside its halo
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo_x [ord::microns_to_dbu $macro_halo_x]
    set halo_y [ord::microns_to_dbu $macro_halo_y]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set halo_x [expr {max($halo_x, [$halo xMin], [$halo xMax])}]
      set halo_y [expr {max($halo_y, [$halo yMin], [$halo yMax])}]
    }
    lassign [box $inst] x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}] [$inst getName]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box $inst] x0 y0 x1 y1
    foreach keep_out $keep_outs {
      lassign $keep_out kx0 ky0 kx1 ky1 name
      if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
        lappend intruders "[$inst getName] at $name"
        break
      }
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] standard cells lie over a macro or inside its halo, such as [lrange $intruders 0 2]"
  } else {
    say [format "no standard cell over %d macros or their halos (%.2f x %.2f um)" [llength $keep_outs] $macro_halo_x $macro_halo_y]
  }
}

# pins
proc pin_edges {bterm} {
  set die [$::block getDieArea]
  set edges {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set edge none
      if {[$shape xMin] == [$die xMin]} {
        set edge west
      } elseif {[$shape xMax] == [$die xMax]} {
        set edge east
      } elseif {[$shape yMin] == [$die yMin]} {
        set edge south
      } elseif {[$shape yMax] == [$die yMax]} {
        set edge north
      }
      lappend edges $edge
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  list [lsort -unique $edges] [lsort -unique $layers]
}

proc pin_centre {bterm} {
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]
}

proc port_group {name} {
  regsub {\[\d+\]$} $name {}
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports $bterm
}

set misplaced {}
set unplaced {}
if {$design eq "nlpt_tile"} {
  # the specification's tile pins, which the pin table must keep to
  set required {
    sym_in west M4  sym_out east M4
    pwr_north {north south} M5  pwr_south {north south} M5  pwr_out {north south} M5
    taps {north south} M5  long_term {north south} M5  ring_sums {north south} M5
    chain_in {north south} M5  chain_out {north south} M5
    clk north M5
  }
  set table {}
  foreach {group edge layer first last} $pin_table {
    dict set table $group [list $edge $layer]
  }
  foreach {group edges layer} $required {
    if {![dict exists $table $group]} {
      fail "the pin table has no row for $group"
    } elseif {[lindex [dict get $table $group] 0] ni $edges || [lindex [dict get $table $group] 1] ne $layer} {
      fail "the pin table puts $group on [dict get $table $group], not [join $edges { or }] $layer"
    }
  }

  foreach bterm $ports {
    set name [$bterm getName]
    set group [port_group $name]
    if {![llength [$bterm getBPins]]} {
      lappend unplaced $name
      continue
    }
    if {![dict exists $table $group]} {
      fail "port $name has no row in the pin table"
      continue
    }
    lassign [dict get $table $group] edge layer
    lassign [pin_edges $bterm] edges layers
    if {$edges ne [list $edge] || $layers ne [list $layer]} {
      lappend misplaced "$name on $edges $layers, not $edge $layer"
    }
  }

  # the clock pin at mid-width, where the top's spine drops onto the tile
  set clock [$block findBTerm clk]
  set off [um [expr {[lindex [pin_centre $clock] 0] - ([$die xMin] + [$die xMax]) / 2}]]
  if {abs($off) > 0.5} {
    fail [format "the clock pin lies %.3f um from mid-width, over 0.5 um" $off]
  } else {
    say [format "clock pin %.3f um from mid-width" $off]
  }
} else {
  # the specification's top pins: symbols west and east at their tile's
  # height, neighbor powers north and south, the rest on the west edge at the
  # southwest corner, since the north and south edges touch the neighbors
  set tiles [tiles]
  lassign [box [dict get $tiles 15]] column_x0 column_y0
  foreach bterm $ports {
    set name [$bterm getName]
    set group [port_group $name]
    if {![llength [$bterm getBPins]]} {
      lappend unplaced $name
      continue
    }
    lassign [pin_edges $bterm] edges layers
    foreach layer $layers {
      if {[layer_number $layer] > 7} {
        lappend misplaced "$name on $layer, above M7"
      }
    }
    lassign [pin_centre $bterm] x y
    switch -glob $group {
      sym_in_* - sym_out_* {
        set edge [expr {[string match sym_in_* $group] ? "west" : "east"}]
        if {$edges ne [list $edge]} {
          lappend misplaced "$name on $edges, not $edge"
        } elseif {[regexp {_data\[(\d+)\]$} $name -> bit]} {
          lassign [box [dict get $tiles [expr {$bit / 32}]]] - y0 - y1
          if {$y < $y0 || $y > $y1} {
            lappend misplaced "$name is not at the height of tile [expr {$bit / 32}]"
          }
        }
      }
      north_pwr_* {
        if {$edges ne "north"} { lappend misplaced "$name on $edges, not north" }
      }
      south_pwr_* {
        if {$edges ne "south"} { lappend misplaced "$name on $edges, not south" }
      }
      apb_* - clk - pclk - rst_n - presetn - scan_* {
        set corner [expr {$edges eq "west" && $y < $column_y0}]
        if {!$corner} { lappend misplaced "$name on $edges at ([format %.1f [um $x]], [format %.1f [um $y]]) um, not on the west edge at the southwest corner" }
      }
      default {
        fail "port $name has no rule"
      }
    }
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins are off their edge or layer, such as [lrange $misplaced 0 2]"
} else {
  say "[llength $ports] pins on their edges and layers"
}

# scan chains
# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
  set start $net
  while {![dict exists $::roots $net]} {
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { dict set ::roots $start [$bterm getName]; return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { dict set ::roots $start none; return none }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      dict set ::roots $start none
      return none
    }
    if {$net eq "NULL"} { dict set ::roots $start none; return none }
  }
  set root [dict get $::roots $net]
  dict set ::roots $start $root
  return $root
}
set roots {}

# the chain elements that a net reaches through repeaters: {kind object
# inverters}, with kind flop, tile or port (the chain's own scan output)
proc chain_loads {net output inverters} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $output} { lappend found [list port $bterm $inverters] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend found [list flop $inst $inverters]
    } elseif {$pin eq "scan_in" && [[$inst getMaster] getName] eq "nlpt_tile"} {
      lappend found [list tile $inst $inverters]
    } elseif {[is_repeater $inst]} {
      set y [$inst findITerm Y]
      if {[$y getNet] ne "NULL"} {
        set more [expr {$inverters + [string match INV* [[$inst getMaster] getName]]}]
        lappend found {*}[chain_loads [$y getNet] $output $more]
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { dict set flops [$inst getName] $inst }
}
set chains [expr {$design eq "nlpt" ? $scan_chains : 1}]
if {$design eq "nlpt" && $chains != 9} {
  fail "the settings give $chains scan chains, not 9"
}
set seen {}
set tiles_seen {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$design eq "nlpt"} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output_name "scan_out\[$chain\]"
  } else {
    set input [$block findBTerm $scan_input]
    set output_name $scan_output
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain has no scan input"
    continue
  }
  set net [$input getNet]
  set length 0
  set inverters 0
  set chain_tiles {}
  set clocks {}
  set last ""
  set end ""
  while 1 {
    set next [chain_loads $net $output_name 0]
    if {[llength $next] != 1} {
      set end "[llength $next] loads after [expr {$last eq "" ? "its scan input" : $last}]"
      break
    }
    lassign [lindex $next 0] kind object more
    incr inverters $more
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set name [$object getName]
    if {[dict exists $seen $name]} {
      set end "a loop at $name"
      break
    }
    dict set seen $name $chain
    set last $name
    if {$kind eq "tile"} {
      lappend chain_tiles $name
      dict set tiles_seen $name $chain
      set net [[$object findITerm scan_out] getNet]
    } else {
      incr length
      dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
      set net [[$object findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      set end "an open output at $name"
      break
    }
  }
  set summary [format "chain %d: %d flops, %d inverters, tiles {%s}, clocks {%s}, ends at %s" \
    $chain $length $inverters [string map {\\ {}} [join $chain_tiles { }]] [join [dict keys $clocks] { }] [string map {\\ {}} $end]]
  if {$end ne $output_name} {
    fail "chain $chain does not reach $output_name: $summary"
    continue
  }
  if {[regexp {(^|\.)meta(\$|\\?\[|$)} $last]} {
    fail "chain $chain ends on $last, a synchronizer's first stage"
  }
  if {$design eq "nlpt"} {
    set expected [expr {$chain == 8 ? "pclk" : "clk"}]
    set tile_count [expr {$chain == 8 ? 0 : 2}]
    if {[dict keys $clocks] ne [list $expected]} {
      fail "chain $chain holds flops of {[dict keys $clocks]}, not $expected alone"
    }
    if {[llength $chain_tiles] != $tile_count} {
      fail "chain $chain holds [llength $chain_tiles] tiles, not $tile_count"
    }
  }
  say $summary
}
set missing {}
foreach name [dict keys $flops] {
  if {![dict exists $seen $name]} { lappend missing $name }
}
if {[llength $missing]} {
  fail "[llength $missing] of [dict size $flops] scan flops are on no chain, such as [lrange $missing 0 2]"
} else {
  say "all [dict size $flops] scan flops on exactly one chain"
}
if {$design eq "nlpt" && [dict size $tiles_seen] != 16} {
  fail "[dict size $tiles_seen] of 16 tiles are on a chain"
}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![is_scan_flop $inst] && ![string match ICG* [$master getName]]} {
    lappend unscanned [$inst getName]
  }
}
if {[llength $unscanned]} {
  fail "[llength $unscanned] registers have no scan input, such as [lrange $unscanned 0 2]"
}

# routing layers: tile signals up to M5, top signals up to M7 and its
# supplies on M8 and M9
set signal_top [expr {$design eq "nlpt" ? 7 : 5}]
set supply_top [expr {$design eq "nlpt" ? 9 : 5}]
lassign [split $signal_layers -] - setting_top
if {[layer_number $setting_top] > $signal_top} {
  fail "the settings route signals up to $setting_top, above M$signal_top"
}
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {[layer_number $highest] > $signal_top} {
  fail "the database routes signals up to $highest, above M$signal_top"
}

set decoder [odb::dbWireDecoder]
set high {}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  $decoder begin $wire
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $code \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      } \
      $::odb::dbWireDecoder_VIA {
        set layer [[[$decoder getVia] getTopLayer] getName]
      } \
      default continue
    if {[regexp {^M\d+$} $layer] && [layer_number $layer] > $signal_top} {
      lappend high "[$net getName] on $layer"
      break
    }
  }
}
if {[llength $high]} {
  fail "[llength $high] signal nets are routed above M$signal_top, such as [lrange $high 0 2]"
}

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict set supply_layers [[$shape getTechLayer] getName] 1
    }
  }
}
set supply_layers [lsort -dictionary [dict keys $supply_layers]]
foreach layer $supply_layers {
  if {[layer_number $layer] > $supply_top} {
    fail "the supplies use $layer, above M$supply_top"
  }
}
if {$design eq "nlpt"} {
  foreach layer {M8 M9} {
    if {$layer ni $supply_layers} { fail "the supply mesh has nothing on $layer" }
  }
}
say "signals up to $highest ($wired nets routed), supplies on [join $supply_layers { }]"

if {$faults} {
  puts "FAIL floorplan $design: $faults targets missed"
  exit 1
}
puts "PASS floorplan $design"
