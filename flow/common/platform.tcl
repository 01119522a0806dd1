# asap7 views, by corner and threshold flavour

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_file $platform_dir/setRC.tcl
set rc_rules $platform_dir/rcx_patterns.rules
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# plain flops and their scan twins, which have QN only, like the plain ones
set scan_twins {
  {DFFHQNx(\d)_ASAP7_75t_(\w+)} {SDFHx\1_ASAP7_75t_\2}
  {DFFLQNx(\d)_ASAP7_75t_(\w+)} {SDFLx\1_ASAP7_75t_\2}
}

# buffers and inverters, which repair may put into a scan chain
set repeater_cells {^(BUFx|HB\dx|INVx)}

# flavour LVT, RVT or SLVT; corner SS, TT or FF
proc flavour_tag {flavour} {
  return [dict get {LVT L RVT R SLVT SL} $flavour]
}

proc cell_lefs {flavours} {
  set files {}
  foreach flavour $flavours {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_[flavour_tag $flavour]_1x_220121a.lef
  }
  return $files
}

proc cell_gds {flavours} {
  lmap flavour $flavours { string cat $::platform_dir/gds/asap7sc7p5t_28_[flavour_tag $flavour]_220121a.gds }
}

proc cell_libs {corner flavours} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach flavour $flavours {
    lappend files \
      $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}
