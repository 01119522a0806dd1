# CONTROL's freeze_long bit and its compute-side copy are spare flops in the
# layout, so each is found as the driver of its output net.
proc driving_register {net_name} {
  set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "$net_name has [llength $pins] drivers"
  }
  return [get_cells -of_objects $pins]
}

set long_request [driving_register u_apb_regs.freeze_long_n]
set long_copy [driving_register u_config_sync.freeze_long_n]
# The bit is held while a request is open, as the rest of CONTROL is, and
# the copy takes it two clk edges after the toggle has arrived.
set_max_delay -ignore_clock_latency -from $long_request -to $long_copy 952
# the request comes from pclk, which has no phase to clk
set_false_path -hold -from $long_request -to $long_copy
