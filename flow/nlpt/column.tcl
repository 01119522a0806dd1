# procs of the top's stages: macro views, the tile column and the register files

proc read_macros {} {
  foreach lef $::macro_lefs { read_lef $lef }
  foreach lib [macro_libs SS] { read_liberty $lib }
}

# tiles by lane, from the instance names g_lane[l].u_tile
proc tile_insts {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "nlpt_tile"} continue
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> lane]} {
      error "tile [$inst getName] has no lane in its name"
    }
    dict set tiles $lane $inst
  }
  set lanes {}
  for {set lane 0} {$lane < 16} {incr lane} { lappend lanes $lane }
  if {[lsort -integer [dict keys $tiles]] ne $lanes} {
    error "tiles [lsort -integer [dict keys $tiles]], not 0 to 15"
  }
  return $tiles
}

# register files by index, from the first index in the instance name
proc sram_insts {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "register file [$inst getName] has no index in its name"
    }
    if {[dict exists $srams $index]} {
      error "register files [dict get $srams $index] and [$inst getName] share index $index"
    }
    dict set srams $index $inst
  }
  if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
    error "register files [lsort -integer [dict keys $srams]], not 0 to 7"
  }
  return $srams
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Tile 0's chain input is zero by design and the tiles' scan inputs are tied
# until the stitch. The constraint check reports such tied pins of the
# tiles' models as a gap; a report line that counts exactly these pins, and
# lists no other, passes. Every other gap stops the stage.
proc check_top_constraints {{open_pins {}}} {
  if {![catch {check_constraints $open_pins} message]} return
  set tied {}
  foreach tile [dict values [tile_insts]] {
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          lappend tied [$tile getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  set faults {}
  foreach fault [split [regsub {^the constraints leave gaps: } $message {}] ";"] {
    set fault [string trim $fault]
    if {[regexp {: (.*?)(?: and (\d+) more)?\.$} $fault -> listed more]} {
      set names [lmap name [split $listed ,] { string trim $name }]
      set all_tied 1
      foreach name $names {
        if {[string map {\\ {}} $name] ni [lmap pin $tied { string map {\\ {}} $pin }]} { set all_tied 0 }
      }
      if {$all_tied && [llength $names] + ($more eq "" ? 0 : $more) == [llength $tied]} continue
    }
    lappend faults $fault
  }
  if {[llength $faults]} { error "the constraints leave gaps: [join $faults {; }]" }
}

# The layout times the scan enable as a plain input, on clk as the function
# mode's constraints give it. Its loads on pclk would then be timed across
# the two unrelated clocks, so the layout leaves them out. The tester moves
# the enable only while both clocks stand still.
proc free_top_scan_enable {port} {
  free_scan_enable $port
  set_false_path -from [get_ports $port] -to [get_clocks pclk]
}
