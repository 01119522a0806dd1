source flow/common/stage.tcl
source flow/nlpt_tile/settings.tcl

set corner $::env(CORNER)
read_views $flavours $dont_use $corner
read_db $build_dir/final.odb

# The top counts the drive of its own cells, so the model is written from the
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
source $rc_file
read_spef $build_dir/final.spef
read_constraints $model_sdc
# with scan_en free the model holds the arcs of both modes
free_scan_enable $scan_enable
write_timing_model -library_name ${design}_$corner $build_dir/abstract/${design}_$corner.lib
