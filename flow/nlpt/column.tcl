# procs of the top's stages: macro views, the tile column and the register files

proc read_macros {} {
  foreach lef $::macro_lefs { read_lef $lef }
  foreach lib [macro_libs SS] { read_liberty $lib }
}

# cells and macros at the slow and the fast corner, for the stages from the
# clock tree on
proc read_top_corners {} {
  define_corners slow fast
  read_lef $::tech_lef
  foreach lef [cell_lefs $::flavours] { read_lef $lef }
  foreach lef $::macro_lefs { read_lef $lef }
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [concat [cell_libs $tag $::flavours] [macro_libs $tag]] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::dont_use
}

# signal wires estimated as the routed top lays them
proc top_wire_rc {} {
  set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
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

# the least common multiple of two lengths in um, on the database grid
proc grid_of {first second} {
  set a [ord::microns_to_dbu $first]
  set b [ord::microns_to_dbu $second]
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  microns [expr {$a / $x * $b}]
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

# Extraction runs in OpenROAD on the routed DEF, as sign-off's does, and
# reaches the timer through a SPEF file.
proc extract_top_wires {def spef} {
  exec env DEF=$def SPEF=$spef TILE_VIEWS=$::tile_views \
    openroad -no_splash -threads 1 -exit flow/nlpt/extract.tcl >@ stdout 2>@ stderr
  read_spef $spef
}

# Once the tree is built, the constraints time the design while they are
# read. The FF libraries then warn of arcs that they lack (STA-1122), and
# the tiles' models of the pins that the top ties (STA-3792, STA-3793). None
# of these is a fault of the constraints, and every other warning stops the
# stage as before. The stage estimates or extracts its wires first, so that
# the reference registers are picked on them (check_reference).
proc read_top_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  set log [regsub -all -line {^.*STA-(1122|3792|3793).*$} $log {}]
  if {[regexp -nocase -line {^\[?(warning|error)} $log]} {
    error "$sdc was not read cleanly, see the messages above"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach clock {clk pclk} {
      check_reference $clock
    }
  }
}

proc top_wires {} {
  source $::rc_file
  top_wire_rc
}

# Inputs that nothing reads (the APB address's byte bits and the write data
# above CONTROL) count as unconstrained endpoints once their delays name a
# reference pin. As patterns for check_top_constraints.
proc unread_inputs {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      lappend names [string map {[ \\[ ] \\]} [$bterm getName]]
    }
  }
  return $names
}

# The layout times the scan enable as a plain input, on clk as the function
# mode's constraints give it. Its loads on pclk would then be timed across
# the two unrelated clocks, so the layout leaves them out. The tester moves
# the enable only while both clocks stand still, so its wire down the column
# to the tiles (about 700 ps at SS) gets four clk periods.
proc free_top_scan_enable {port} {
  free_scan_enable $port
  set_false_path -from [get_ports $port] -to [get_clocks pclk]
  set_multicycle_path -setup 4 -from [get_ports $port]
  set_multicycle_path -hold 3 -from [get_ports $port]
}

# Long nets that fan out along the column, such as the reset tree's root, get a
# line of repeaters along the column instead of the daisy chains that repair
# builds for them, and keep it: every load hangs on the repeater nearest it
# in y, and the nets are marked so that later repairs leave them.
proc repeater_line {inst_pattern master step} {
  set block [ord::get_db_block]
  set found [lmap inst [$block getInsts] { expr {[string match $inst_pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]} }]
  if {[llength $found] != 1} { error "[llength $found] cells match $inst_pattern" }
  set driver [lindex $found 0]
  set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }] 0] getNet]

  # loads under the net's buffers, through a lone inverter (the register's
# scan output may load the same net)
  while 1 {
    set loads [strip_buffers $net]
    set inverters [lmap iterm $loads { expr {[regexp {^INV} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
    if {[llength $inverters] != 1} break
    set inst [[lindex $inverters 0] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
  }

  set source [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set box [$source getBBox]
  set x0 [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y0 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set xs [lsort -real [lmap iterm $loads { lindex [load_place $iterm] 0 }]]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set top [tcl::mathfunc::max {*}[lmap iterm $loads { lindex [load_place $iterm] 1 }]]
  set bottom [tcl::mathfunc::min {*}[lmap iterm $loads { lindex [load_place $iterm] 1 }]]

  # A head repeater beside the driver, which may be a small gate, then
  # repeaters every step um from it to the last load up and down the column,
  # in channels. The driver may be placed anywhere along the column.
  set head [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$driver getName]_repeater_head]
  $head setLocation [ord::microns_to_dbu [expr {round($x0 / $::site_width) * $::site_width}]] [ord::microns_to_dbu [channel_row $y0]]
  $head setPlacementStatus PLACED
  set head_net [odb::dbNet_create $block [$driver getName]_line_head]
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $head_net }
  }
  set stops [list [list $y0 $head_net]]
  set count 0
  foreach direction {1 -1} end [list $top $bottom] {
    set from $head_net
    set reach [expr {$direction * ($end - $y0)}]
    for {set distance $step} {$distance < $reach + $step / 2.0} {set distance [expr {$distance + $step}]} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$driver getName]_repeater_$count]
      set row_y [channel_row [expr {$y0 + $direction * min($distance, $reach)}]]
      $cell setLocation [ord::microns_to_dbu [expr {round($x / $::site_width) * $::site_width}]] [ord::microns_to_dbu $row_y]
      $cell setPlacementStatus PLACED
      set next [odb::dbNet_create $block [$driver getName]_line_$count]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $from }
        if {[$iterm isOutputSignal]} { $iterm connect $next }
      }
      lappend stops [list $row_y $next]
      set from $next
      incr count
    }
  }
  foreach iterm $loads {
    set y [lindex [load_place $iterm] 1]
    set best [lindex $stops 0 1]
    set best_distance inf
    foreach stop $stops {
      if {abs([lindex $stop 0] - $y) < $best_distance} {
        set best [lindex $stop 1]
        set best_distance [expr {abs([lindex $stop 0] - $y)}]
      }
    }
    $iterm disconnect
    $iterm connect $best
  }
  foreach stop $stops { [lindex $stop 1] setDoNotTouch 1 }
  puts [format "repeater line from %s: %d repeaters for %d loads from %.0f to %.0f um" [$driver getName] $count [llength $loads] $bottom $top]
}

# scan_en reaches every flop of the top and each tile. Repair left it with
# about 800 buffers in chains, so its tree is planned: a head buffer beside
# the pin, a line of repeaters up the column every step um, at each stop a
# band buffer for each third of the width, and under it one branch buffer
# for each square of square um, driving at most most_loads pins. The tree's
# nets are marked so that repairs leave them.
proc scan_enable_tree {port spine_cell branch_cell step square most_loads} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_width [expr {([microns [$core xMax]] - [microns [$core xMin]]) / 3.0}]
  set pin [$block findBTerm $port]
  set net [$pin getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads]} { error "$port drives nothing" }
  lassign [$pin getFirstPinLocation] placed x0 y0
  if {!$placed} { error "$port is not placed" }
  set x0 [microns $x0]
  set y0 [microns $y0]
  set xs [lsort -real [lmap iterm $loads { lindex [load_place $iterm] 0 }]]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set ys [lmap iterm $loads { lindex [load_place $iterm] 1 }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]

  # head and spine
  set planned {}
  set from [tree_buffer $spine_cell ${port}_head $net $x0 $y0]
  lappend planned $from
  set stops {}
  for {set y [expr {$bottom + $step / 2.0}]} {$y < $top + $step / 2.0} {set y [expr {$y + $step}]} {
    set from [tree_buffer $spine_cell ${port}_spine_[llength $stops] $from $x [expr {min($y, $top)}]]
    lappend stops [list [expr {min($y, $top)}] $from]
    lappend planned $from
  }

  # each pin to its stop's squares
  set groups {}
  foreach iterm $loads {
    lassign [load_place $iterm] load_x load_y
    set stop 0
    for {set k 1} {$k < [llength $stops]} {incr k} {
      if {abs([lindex $stops $k 0] - $load_y) < abs([lindex $stops $stop 0] - $load_y)} { set stop $k }
    }
    dict lappend groups [list $stop [expr {int($load_x / $square)}] [expr {int($load_y / $square)}]] [list $load_x $iterm]
  }
  # a band buffer for each third of the width at each stop, which drives
  # the branches there, so that no stop drives the whole width
  set bands {}
  set branches 0
  dict for {group members} $groups {
    lassign $group stop column row
    set band [expr {int($column * $square / $band_width)}]
    if {![dict exists $bands $stop $band]} {
      set band_net [tree_buffer $spine_cell ${port}_band_${stop}_$band [lindex $stops $stop 1] \
        [expr {($band + 0.5) * $band_width}] [lindex $stops $stop 0]]
      dict set bands $stop $band $band_net
      lappend planned $band_net
    }
    set stop_net [dict get $bands $stop $band]
    set members [lsort -real -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $most_loads} {
      set chunk [lrange $members $first [expr {$first + $most_loads - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $chunk {
        lassign [load_place [lindex $member 1]] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
      set branch [tree_buffer $branch_cell ${port}_branch_$branches $stop_net \
        [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]]
      foreach member $chunk {
        [lindex $member 1] disconnect
        [lindex $member 1] connect $branch
      }
      lappend planned $branch
      incr branches
    }
  }
  foreach planned_net [concat [list $net] $planned] {
    $planned_net setDoNotTouch 1
  }
  puts [format "%s tree: %d spine repeaters, %d band and %d branch buffers for %d pins" $port [llength $stops] [tcl::mathop::+ {*}[lmap stop [dict keys $bands] { dict size [dict get $bands $stop] }]] $branches [llength $loads]]
}

# a buffer in the row nearest x, y, fed by one net, and its new net
proc tree_buffer {master name from x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [ord::microns_to_dbu [expr {round($x / $::site_width) * $::site_width}]] [ord::microns_to_dbu [channel_row $y]]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $from }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  return $net
}

# Takes the buffers off a net's tree, hanging their loads on the net, and
# returns the loads.
proc strip_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend loads $iterm
      continue
    }
    set output {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set output [$term getNet] }
    }
    set below [strip_buffers $output]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach load $below {
      $load connect $net
      lappend loads $load
    }
  }
  return $loads
}

proc load_place {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the bottom of a row in the channel or strip nearest y, off the tiles
proc channel_row {y} {
  set block [ord::get_db_block]
  set best ""
  foreach row [$block getRows] {
    set row_y [microns [[$row getBBox] yMin]]
    if {$best eq "" || abs($row_y - $y) < abs($best - $y)} { set best $row_y }
  }
  return $best
}

# A buffer at each input port that reaches logic other than a register or a
# buffer, and at each output port that such logic drives, so that every port
# that switches meets a buffer first. With shared_outputs, also at each
# output port whose driver is no buffer and loads cells besides the port, as
# a scan chain's last flop may.
proc logic_ports {skip {shared_outputs 0}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set logic 0
    set buffered 0
    set shared 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal]} { set shared 1 }
      if {[regexp {^(BUF|HB)} [$cell getName]]} {
        if {[$iterm isOutputSignal]} { set buffered 1 }
        continue
      }
      if {[$cell isSequential] || [$cell isBlock]} continue
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { set logic 1 }
    }
    # an output whose driver is no buffer and whose net loads cells as well
    if {$shared_outputs && [$bterm getIoType] eq "OUTPUT" && !$buffered && $shared} { set logic 1 }
    if {$logic} { lappend found $bterm }
  }
  return $found
}

proc buffer_logic_ports {master skip {shared_outputs 0}} {
  set count 0
  foreach bterm [logic_ports $skip $shared_outputs] {
    set net [$bterm getNet]
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $master \
      -buffer_name port_buffer_$name -net_name port_net_$name
    # repairs that rebuild logic would else hang gates on the pin again
    $net setDoNotTouch 1
    incr count
  }
  puts "port buffers: $count"
}
