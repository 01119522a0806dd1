# times in ps, capacitances in fF

create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets at SS, counted from the mean clock arrival at the tile's
# registers. The top's port and channel registers are held within 30 ps of
# that mean, and a top register launches about 60 ps after its clock.
#
# Inputs arrive by 350 ps. The farthest sources are the tap, L and ring sum
# broadcast registers at the column center, about 400 um of buffered M5 from
# tiles 0 and 15 (about 200 ps), so 60 + 200 + 30 = 290 ps. sym_in comes
# straight from the SRAM, 218 ps after its clock plus about 40 um of wire
# round the SRAM (30 ps) and 30 ps of clock offset, 278 ps. Every input goes
# to a register, so 952 - 30 - 350 = 572 ps inside the tile is ample.
#
# Outputs are required 400 ps before the edge. The farthest receivers are
# the south block's south_pwr_out registers, about 420 um below tile 8: wire
# 210 ps, setup 25 ps and 30 ps of clock offset leave 135 ps of margin. The
# tile keeps 952 - 30 - 400 = 522 ps from its clock to the pin.
#
# chain_out reaches the next tile's chain_in across a channel of at most
# 10 um. The sender gets 200 ps from its clock to the pin (output delay
# 952 - 30 - 200 = 722 ps), and the receiver sees the field at
# 200 + 10 + 30 = 240 ps (input delay 250 ps), which leaves 672 ps for the
# field adders. Tile 15's chain_out goes to the chain-end register beside
# the south block, well within the same 722 ps.
#
# For hold, a top register or a neighbouring tile's register may be clocked
# up to 30 ps before the tile's mean, and a receiving top register up to 30 ps
# after it, so the tile's outputs must hold 30 ps. A launching register's data
# follows its clock by its clock-to-output, at least 15 ps at FF for the
# kit's fastest LVT scan flop with the 5% early derate, so register-driven
# inputs change no sooner than -15 ps. sym_in comes from the register file's
# read port, 218 ps after its clock in the kit's typical-only view, 196 ps
# with that view's 10% early derate, so it changes no sooner than 166 ps and
# takes 150. The channels have no room for hold buffers, so the tile keeps
# these margins itself, and the top times them again through the tile's
# timing model.

# from top registers and the SRAM read port; the scan ports are idle in
# function and take the same budgets as their neighbours
set inputs [get_ports {tile_reset scan_en scan_in sym_in[*] valid_in pwr_north[*] pwr_south[*] taps[*] long_term[*] ring_sums[*]}]
set_input_delay {*}$outside -max 350 $inputs
set_input_delay {*}$outside -min -15 $inputs
set_input_delay {*}$outside -min 150 [get_ports {sym_in[*]}]

# to top registers
set outputs [get_ports {pwr_out[*] sym_out[*] valid_out scan_out}]
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min -30 $outputs

# gradient chain between neighbouring tiles
set_input_delay {*}$outside -max 250 [get_ports {chain_in[*]}]
set_input_delay {*}$outside -min -15 [get_ports {chain_in[*]}]
set_output_delay {*}$outside -max 722 [get_ports {chain_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {chain_out[*]}]
