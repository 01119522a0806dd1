# parasitics of the routed top from its DEF, with the macros' abstracts, by
# the platform's extraction rules
# openroad -exit flow/nlpt/extract.tcl, with DEF and SPEF

source flow/common/platform.tcl
source flow/nlpt/settings.tcl

read_lef $tech_lef
foreach lef [cell_lefs $flavours] { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# The technology LEF gives no via resistance, so the kit's values (in
# kilohms) are taken from its RC settings.
set file [open $rc_file]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]]
close $file
if {![llength $vias]} {
  error "$rc_file gives no via resistance"
}
foreach {line layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000 * $kilohms}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(SPEF)
