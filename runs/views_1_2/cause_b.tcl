# ===========================================================================
# cause_b.tcl   Quadrant view against its netlist, slow corner
# ===========================================================================

set handoff /var/cache/levanger-mnr/A/build/handoff
set work $handoff/work/views_check
source [file join [file dirname [info script]] figures.tcl]

proc derates {} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */mnr_cluster_edge */mnr_cluster_middle}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */mnr_cluster_edge */mnr_cluster_middle}]
}

read_slow_libraries $handoff mnr_quad
read_liberty $handoff/mnr_quad/mnr_quad_slow.lib

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------
foreach mode {scan_shift functional} {
  read_verilog $work/mnr_quad_view.v
  link_design mnr_quad_view

  read_sdc_without $work/mnr_quad_${mode}_slow_view.sdc {set_driving_cell set_timing_derate}
  measure view $mode/writer
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  measure view $mode/drivers
  derates
  measure view $mode/checked
  agree view $mode/checked $work/mnr_quad_${mode}_slow_view.ports

  if {$mode eq "scan_shift"} {
    report_checks -from [get_ports scan_in_east[0]] -path_delay min_max -digits 2
    report_checks -to [get_ports scan_out_east[0]] -path_delay min_max -digits 2
  }
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
foreach mode {scan_shift functional} {
  read_verilog $handoff/mnr_quad/mnr_quad.v
  link_design mnr_quad
  read_spef $handoff/mnr_quad/mnr_quad_slow.spef

  read_sdc_without $work/mnr_quad_${mode}_slow_netlist.sdc {set_driving_cell set_timing_derate}
  measure netlist $mode/writer
  if {$mode eq "scan_shift"} {
    report_checks -from [get_ports scan_in_east[0]] -path_delay min_max -digits 2
  }

  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  measure netlist $mode/drivers
  derates
  measure netlist $mode/checked
  agree netlist $mode/checked $work/mnr_quad_${mode}_slow_netlist.ports

  # Earliest path, earliest through the chain from tile e3, latest path
  if {$mode eq "scan_shift"} {
    report_checks -to [get_ports scan_out_east[0]] -path_delay min -digits 2
    report_checks -from [get_pins u_tile_e3/clk_core] -to [get_ports scan_out_east[0]] -path_delay min -format end -digits 2
    report_checks -to [get_ports scan_out_east[0]] -path_delay max -digits 2
  } else {
    report_checks -to [get_ports next_east_out[6]] -path_delay min_max -digits 2
  }
}

# ---------------------------------------------------------------------------
# View less netlist
# ---------------------------------------------------------------------------
puts "writer: no drivers, no derates; drivers: on every input; checked: derates too"
foreach step {checked drivers writer} {
  difference scan_in_east {scan_in_east} scan_shift/$step
  difference scan_in_west {scan_in_west} scan_shift/$step
  difference scan_in_top {scan_in_top} scan_shift/$step
  difference scan_out_east {scan_out_east} scan_shift/$step
  difference scan_out_east[0] {scan_out_east[0]} scan_shift/$step
  difference scan_out_west {scan_out_west} scan_shift/$step
  difference scan_out_top {scan_out_top} scan_shift/$step
  difference {inputs on clk_core} {axi_phase next_east_in next_west_in sync_in} functional/$step
  difference next_east_out {next_east_out} functional/$step
  difference next_west_out {next_west_out} functional/$step
}
