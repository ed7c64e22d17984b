# ===========================================================================
# cause_a.tcl   Tile view against its netlist, slow functional
# ===========================================================================

set handoff /var/cache/levanger-mnr/A/build/handoff
set work $handoff/work/views_check
source [file join [file dirname [info script]] figures.tcl]

set inputs {config_address config_data config_valid east_in north_in rst_n
  south_in sync_start sync_stop west_in}
set outputs {east_out north_out south_out west_out}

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
read_sdc_without $work/mnr_tile_functional_slow_view.sdc {set_driving_cell set_timing_derate}
measure view writer

# Driver on the clock port alone, then on every input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
measure view clock
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
measure view drivers

# On-chip variation, as checked
derates
measure view checked
agree view checked $work/mnr_tile_functional_slow_view.ports

report_checks -from [get_ports south_in[30]] -path_delay max -digits 2
report_checks -from [get_ports config_data[1]] -path_delay min -digits 2
report_checks -to [get_ports west_out[6]] -path_delay max -digits 2
report_checks -to [get_ports north_out[23]] -path_delay min -digits 2

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
read_verilog $handoff/mnr_tile/mnr_tile.v
link_design mnr_tile
read_spef $handoff/mnr_tile/mnr_tile_slow.spef

# As the model writer saw the tile
read_sdc_without $work/mnr_tile_functional_slow_netlist.sdc {set_driving_cell set_timing_derate}
measure netlist writer
report_clock_latency

# Drivers, derates at 1.0
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
measure netlist clock
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
measure netlist drivers
report_checks -from [get_ports south_in[30]] -path_delay max -digits 2
report_checks -from [get_ports config_data[1]] -path_delay min -digits 2

# On-chip variation, as checked
derates
measure netlist checked
agree netlist checked $work/mnr_tile_functional_slow_netlist.ports

report_checks -from [get_ports south_in[30]] -path_delay max -digits 2
report_checks -from [get_ports config_data[1]] -path_delay min -digits 2
report_checks -to [get_ports west_out[6]] -path_delay min_max -digits 2
report_checks -to [get_ports north_out[23]] -path_delay min_max -digits 2

# ---------------------------------------------------------------------------
# View less netlist
# ---------------------------------------------------------------------------
puts "writer: no drivers, no derates; clock: driver on clk_core; drivers: on every input; checked: derates too"
foreach step {checked drivers clock writer} {
  difference inputs $inputs $step
  difference south_in[30] south_in[30] $step
  difference config_data[1] config_data[1] $step
  difference outputs $outputs $step
  difference west_out[6] west_out[6] $step
  difference north_out[23] north_out[23] $step
}
