source flow/common/stage.tcl
source flow/nlpt/settings.tcl
source flow/nlpt/column.tcl

set corner $::env(CORNER)
read_views $flavours $dont_use $corner
foreach lef $macro_lefs { read_lef $lef }
foreach lib [macro_libs $corner] { read_liberty $lib }
read_db $build_dir/final.odb

# The chip counts the drive of its own cells, so the model is written from the
# constraints without their driving cells, which would else enter every arc.
set file [open $func_sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
set model_sdc $build_dir/abstract/model_$corner.sdc
file mkdir $build_dir/abstract
set file [open $model_sdc w]
puts $file $text
close $file

set ::clock_tree_built 1
top_wires
read_spef $build_dir/final.spef
read_top_constraints $model_sdc
# with scan_en free the model holds the scan ports' arcs too
free_scan_enable $scan_enable
set_propagated_clock [all_clocks]
set model $build_dir/abstract/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# The model's minimum period comes from the top's own paths, and the tiles'
# registers can need a longer one (930 ps against 888 at SS). Each clock
# takes the longest minimum period of the macros that it clocks.
proc minimum_periods {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set found {}
  set pattern {related_pin : "([^"]+)";\s*timing_type : minimum_period;\s*rise_constraint\(\w+\)\s*\{\s*values\("([-\d.eE+]+)"\);\s*\}\s*fall_constraint\(\w+\)\s*\{\s*values\("([-\d.eE+]+)"\);}
  foreach {-> pin rise fall} [regexp -all -inline $pattern $text] {
    dict set found $pin [expr {max($rise, $fall)}]
  }
  return $found
}

set periods {}
foreach inst [get_cells *] {
  if {![get_property $inst is_macro]} continue
  set lib_file [get_property [get_property $inst liberty_cell] filename]
  dict for {pin period} [minimum_periods $lib_file] {
    foreach clock [get_property [get_pins [get_full_name $inst]/$pin] clocks] {
      set name [get_name $clock]
      if {![dict exists $periods $name] || [dict get $periods $name] < $period} {
        dict set periods $name $period
      }
    }
  }
}

set file [open $model]
set text [read $file]
close $file
set own [minimum_periods $model]
dict for {clock period} $periods {
  if {![dict exists $own $clock]} {
    error "the model has no minimum period of $clock"
  }
  if {$period <= [dict get $own $clock]} continue
  puts [format "minimum period of %s: %.2f ps from the macros, %.2f ps from the top's paths" $clock $period [dict get $own $clock]]
  set pattern [format {(related_pin : "%s";\s*timing_type : minimum_period;\s*rise_constraint\(\w+\)\s*\{\s*values\(")[-\d.eE+]+("\);\s*\}\s*fall_constraint\(\w+\)\s*\{\s*values\(")[-\d.eE+]+("\);)} $clock]
  set value [format %.5f $period]
  if {![regsub $pattern $text "\\1$value\\2$value\\3" text]} {
    error "the minimum period of $clock was not replaced"
  }
}
set file [open $model w]
puts -nonewline $file $text
close $file
