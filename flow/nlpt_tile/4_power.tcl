source flow/common/stage.tcl
source flow/nlpt_tile/settings.tcl

read_views $flavours $dont_use
read_db $build_dir/3_scan_swap.odb
read_constraints $func_sdc
free_scan_enable $scan_enable

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1 and M2, straps on M3 and M5, the M5 straps as the block's pins
define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M3 {*}$m3_strap
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
check_supplies
check_constraints {*/SI}
report_stage 4_power
save_stage 4_power
