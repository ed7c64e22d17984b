# ===========================================================================
# cause_d.tcl   Tile scan outputs: one arc for both arrivals
# ===========================================================================

set handoff /var/cache/levanger-mnr/A/build/handoff
set work $handoff/work/views_check
source [file join [file dirname [info script]] figures.tcl]

proc derates {} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
}

read_slow_libraries $handoff mnr_tile
read_liberty $handoff/mnr_tile/mnr_tile_slow.lib

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------
read_verilog $work/mnr_tile_view.v
link_design mnr_tile_view

# As the model writer saw the tile: no drivers, no derates
read_sdc_without $work/mnr_tile_scan_shift_slow_view.sdc {set_driving_cell set_timing_derate}
measure view writer
report_checks -to [get_ports scan_out[2]] -path_delay min_max -digits 2

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
measure view drivers
derates
measure view checked
agree view checked $work/mnr_tile_scan_shift_slow_view.ports

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
read_verilog $handoff/mnr_tile/mnr_tile.v
link_design mnr_tile
read_spef $handoff/mnr_tile/mnr_tile_slow.spef

read_sdc_without $work/mnr_tile_scan_shift_slow_netlist.sdc {set_driving_cell set_timing_derate}
measure netlist writer

# Earliest path, and the latest with each edge at the pin
report_checks -to [get_ports scan_out[2]] -path_delay min -format full_clock_expanded -fields {cap slew} -digits 2
report_checks -rise_to [get_ports scan_out[2]] -path_delay max -format full_clock_expanded -fields {cap slew} -digits 2
report_checks -fall_to [get_ports scan_out[2]] -path_delay max -digits 2
report_net -digits 2 clk_core

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
measure netlist drivers
derates
measure netlist checked
agree netlist checked $work/mnr_tile_scan_shift_slow_netlist.ports

# ---------------------------------------------------------------------------
# View less netlist
# ---------------------------------------------------------------------------
puts "writer: no drivers, no derates; drivers: on every input; checked: derates too"
foreach step {checked drivers writer} {
  difference scan_out scan_out $step
  difference scan_out[2] scan_out[2] $step
}
