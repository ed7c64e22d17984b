# ===========================================================================
# effective.sdc   Sign-off constraints without a port reference register
# ===========================================================================

set_input_delay 0.100000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {din}]
