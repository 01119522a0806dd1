# times in ps, capacitances in fF

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads of the top's ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports get half the 5 ns shift period
set_input_delay {*}$outside -max 2500 [get_ports scan_in]
set_input_delay {*}$outside -min -15 [get_ports scan_in]
set_output_delay {*}$outside -max 2500 [get_ports scan_out]
set_output_delay {*}$outside -min -30 [get_ports scan_out]

# the functional ports keep their budgets of the function mode
set inputs [get_ports {tile_reset scan_en sym_in[*] valid_in pwr_north[*] pwr_south[*] taps[*] long_term[*] ring_sums[*]}]
set_input_delay {*}$outside -max 350 $inputs
set_input_delay {*}$outside -min -15 $inputs
set_input_delay {*}$outside -min 150 [get_ports {sym_in[*]}]

set outputs [get_ports {pwr_out[*] sym_out[*] valid_out}]
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min -30 $outputs

set_input_delay {*}$outside -max 250 [get_ports {chain_in[*]}]
set_input_delay {*}$outside -min -15 [get_ports {chain_in[*]}]
set_output_delay {*}$outside -max 722 [get_ports {chain_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {chain_out[*]}]
