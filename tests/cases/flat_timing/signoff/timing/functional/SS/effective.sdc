# ===========================================================================
# effective.sdc   Sign-off constraints of the self-test quadrant, as written
# ===========================================================================

set_input_delay 0.100000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_launch/CLK}] [get_ports {din}]
