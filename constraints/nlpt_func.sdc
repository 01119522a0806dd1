# times in ps, capacitances in fF

create_clock -name clk -period 952 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads of the chip
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the register files have a typical view only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# symbols
set symbol_inputs [get_ports {sym_in_data[*] sym_in_valid}]
set symbol_outputs [get_ports {sym_out_data[*] sym_out_valid}]
set_input_delay {*}$clk_outside -max 430 $symbol_inputs
set_input_delay {*}$clk_outside -min 0 $symbol_inputs
set_output_delay {*}$clk_outside -max 430 $symbol_outputs
set_output_delay {*}$clk_outside -min 0 $symbol_outputs

# neighbor powers
set power_inputs [get_ports {north_pwr_in[*] south_pwr_in[*]}]
set power_outputs [get_ports {north_pwr_out[*] south_pwr_out[*]}]
set_input_delay {*}$clk_outside -max 380 $power_inputs
set_input_delay {*}$clk_outside -min 0 $power_inputs
set_output_delay {*}$clk_outside -max 380 $power_outputs
set_output_delay {*}$clk_outside -min 0 $power_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 2500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 2500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan, idle in function: chains 0 to 7 on clk and 8 on pclk, and the
# enable, which the layout times as a plain input. The clk chains' ends run
# the length of the column to the southwest corner, so their ports take a
# fifth of the period and leave the rest to that wire.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 190 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 190 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_outside -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$clk_outside 0 [get_ports scan_en]

# rst_n and presetn are asynchronous and each reaches only the first stages
# of two-flop synchronizers. Their delays only make those inputs count as
# timed, and the bound below, one clk period on the wire, replaces them.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 952
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports {rst_n presetn}]

# The request toggle (pclk) and its acknowledge (clk) each cross into a
# two-flop synchronizer, so only the wire to the first stage is bounded.
set request_toggle [get_cells u_apb_regs.req*]
set request_first [get_cells u_config_sync.u_req_sync.meta*]
set acknowledge_toggle [get_cells u_config_sync.req_seen*]
set acknowledge_first [get_cells u_apb_regs.u_ack_sync.meta*]
set_max_delay -ignore_clock_latency -from $request_toggle -to $request_first 952
set_max_delay -ignore_clock_latency -from $acknowledge_toggle -to $acknowledge_first 952
# each toggle comes from the other clock, which has no phase to this one
set_false_path -hold -from $request_toggle -to $request_first
set_false_path -hold -from $acknowledge_toggle -to $acknowledge_first

# CONTROL with its freeze_long bit and the tap index are held while a
# request is open, and the clk side takes them two clk edges after the
# toggle has arrived
set held_words [get_cells {u_apb_regs.control* u_apb_regs.freeze_long* u_apb_regs.index*}]
set held_takers [get_cells {u_config_sync.freeze* u_config_sync.step* u_config_sync.leak* u_config_sync.hold*}]
set_max_delay -ignore_clock_latency -from $held_words -to $held_takers 952
# the held words come from pclk, which has no phase to clk
set_false_path -hold -from $held_words -to $held_takers

# The TAP write's value and flag are held while its request is open, as
# CONTROL and the tap index are, and the clk side loads the value into its
# accumulator at the edge that applies the request. The index selects that
# accumulator.
set tap_words [get_cells {u_apb_regs.tap_value* u_apb_regs.tap_write* u_apb_regs.index*}]
set tap_takers [concat [get_cells u_lms.accumulators*] [get_pins u_lms.u_accumulator_gate.u_icg/ENA]]
set_max_delay -ignore_clock_latency -from $tap_words -to $tap_takers 952
# the held words come from pclk, which has no phase to clk
set_false_path -hold -from $tap_words -to $tap_takers

# the hold register is read on pclk only after the acknowledge has come back
# through its synchronizer, two pclk edges after the last write
set hold_register [get_cells u_config_sync.hold*]
set read_data [get_cells u_apb_regs.apb_prdata*]
set_max_delay -ignore_clock_latency -from $hold_register -to $read_data 952
# the hold register comes from clk, which has no phase to pclk
set_false_path -hold -from $hold_register -to $read_data
