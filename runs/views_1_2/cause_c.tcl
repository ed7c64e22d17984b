# ===========================================================================
# cause_c.tcl   Quadrant AXI ports against a die clock, slow
# ===========================================================================

set handoff /var/cache/levanger-mnr/A/build/handoff
set work $handoff/work/views_check
source [file join [file dirname [info script]] figures.tcl]

set axi_inputs {s_axi_araddr s_axi_arvalid s_axi_awaddr s_axi_awvalid s_axi_bready
  s_axi_rready s_axi_wdata s_axi_wstrb s_axi_wvalid}
set axi_outputs {s_axi_arready s_axi_awready s_axi_bresp s_axi_bvalid s_axi_rdata
  s_axi_rresp s_axi_rvalid s_axi_wready}
set unread {s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]}

read_slow_libraries $handoff mnr_quad
read_liberty $handoff/mnr_quad/mnr_quad_slow.lib

# ---------------------------------------------------------------------------
# View, virtual clk_axi with the multicycle paths
# ---------------------------------------------------------------------------
read_verilog $work/mnr_quad_view.v
link_design mnr_quad_view
read_sdc $work/mnr_quad_functional_slow_view.sdc
measure view reference
agree view reference $work/mnr_quad_functional_slow_view.ports
report_checks -to [get_ports s_axi_rdata[0]] -path_delay max -digits 2

unset_timing_derate
measure view no_derates

# ---------------------------------------------------------------------------
# Netlist, generated clk_axi with the source latency included
# ---------------------------------------------------------------------------
read_verilog $handoff/mnr_quad/mnr_quad.v
link_design mnr_quad
read_spef $handoff/mnr_quad/mnr_quad_slow.spef
read_sdc $work/mnr_quad_functional_slow_netlist.sdc
measure netlist reference
agree netlist reference $work/mnr_quad_functional_slow_netlist.ports
report_checks -to [get_ports s_axi_rdata[0]] -path_delay max -format full_clock_expanded -digits 2
report_checks -from [get_ports s_axi_wdata[0]] -path_delay min -digits 2

# ---------------------------------------------------------------------------
# Netlist, AXI ports against the die's clock
# ---------------------------------------------------------------------------
set inputs [get_ports {s_axi_arvalid s_axi_awvalid s_axi_bready s_axi_rready s_axi_wvalid s_axi_araddr[*] s_axi_awaddr[*] s_axi_wdata[*] s_axi_wstrb[*]}]
set outputs [get_ports {s_axi_arready s_axi_awready s_axi_bvalid s_axi_rvalid s_axi_wready s_axi_bresp[*] s_axi_rdata[*] s_axi_rresp[*]}]
unset_input_delay -clock clk_axi $inputs
unset_output_delay -clock clk_axi $outputs

create_clock -name clk_axi_port -period 1886 -waveform {0 943}
set_clock_uncertainty -setup 30 [get_clocks clk_axi_port]
set_clock_uncertainty -hold 10 [get_clocks clk_axi_port]
set_input_delay 0 -clock clk_axi_port $inputs
set_output_delay 0 -clock clk_axi_port $outputs
measure netlist port_clock
report_checks -to [get_ports s_axi_rdata[0]] -path_delay max -digits 2
report_checks -from [get_ports s_axi_wdata[0]] -path_delay min -digits 2

unset_timing_derate
measure netlist no_derates

# ---------------------------------------------------------------------------
# View less netlist
# ---------------------------------------------------------------------------
puts "reference: the 1.1 check; port_clock: netlist against clk_axi_port; no_derates: both without derates"
difference {AXI inputs} $axi_inputs reference reference $unread
difference {AXI outputs} $axi_outputs reference reference $unread
difference s_axi_rdata[0] s_axi_rdata[0] reference reference
difference {AXI inputs} $axi_inputs reference port_clock $unread
difference {AXI outputs} $axi_outputs reference port_clock $unread
difference s_axi_rdata[0] s_axi_rdata[0] reference port_clock
difference {AXI inputs} $axi_inputs no_derates no_derates $unread
difference {AXI outputs} $axi_outputs no_derates no_derates $unread
difference s_axi_rdata[0] s_axi_rdata[0] no_derates no_derates
