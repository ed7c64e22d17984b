# ===========================================================================
# clock_pin_slews.tcl   Clock pin edges of the tiles, by view and flat
# ===========================================================================

# Run by clock_pin_slews.py in place of boundary_session.tcl: the same
# libraries, netlists, parasitics and constraints, then the arrival and
# slew at each tile's clock pin and leaf (by view) or at the first buffer
# behind the pin (flat).
suppress_msg 1212
set results [open $::env(BOUNDARY_RESULTS) w]
set tiles $::env(BOUNDARY_TILES)
set flat [expr {$::env(BOUNDARY_KIND) eq "flat"}]

proc record {args} {
  global results
  puts $results [join $args "\t"]
  flush $results
}

proc ui_time {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
foreach library $::env(BOUNDARY_LIBS) {
  read_liberty $library
}

# By view, mnr_tile is a Liberty cell. Flat, the tile netlist is read once
# and linked as the module mnr_tile under all eight tile instances.
if {$flat} {
  read_verilog $::env(BOUNDARY_TILE_NETLIST)
} else {
  read_liberty $::env(BOUNDARY_TILE_VIEW)
}
read_verilog $::env(BOUNDARY_QUAD_NETLIST)
link_design mnr_quad

# Black boxes and tile instances
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend unlinked "[get_full_name $cell]($master)"
  }
}
record unlinked [llength $unlinked] {*}[lrange $unlinked 0 9]
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "mnr_tile"
      || [get_property $cell is_hierarchical] != $flat} {
    error "boundary_session: $tile is not an instance of mnr_tile by $::env(BOUNDARY_KIND)"
  }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
read_spef $::env(BOUNDARY_QUAD_SPEF)
if {$flat} {
  foreach tile $tiles {
    read_spef -path $tile $::env(BOUNDARY_TILE_SPEF)
  }
}

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------
if {$::env(BOUNDARY_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(BOUNDARY_SDC)
if {$::env(BOUNDARY_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# In shift scan_en holds the clk_axi gate open through its test enable, and
# the gate's test enable is set to 0, as in flat_session.tcl.
if {$::env(SIGNOFF_MODE) eq "scan_shift"} {
  set_case_analysis 0 [mnr_find pins u_clock_reset/u_axi_gate/u_cell/SE]
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# Output pins without a net or without a load carry no wire and are not
# counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "boundary_session: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] + [llength $ports] >= 2} {
    lappend missing $name
  }
}
record unannotated [llength $missing] {*}[lrange $missing 0 9]

set f [open $::env(BOUNDARY_RESULTS).slews w]
foreach t {u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3 u_tile_w0 u_tile_w3} {
  set pin [get_pins $t/clk_core]
  set leaf [get_pins clock_leaf_${t}/Y]
  puts $f "$t pin arr [get_property $pin arrival_max_rise] slew [get_property $pin slew_max_rise] leafY arr [get_property $leaf arrival_max_rise] slew [get_property $leaf slew_max_rise]"
  if {$flat} {
    set d [get_pins $t/delaybuf_3_clk_core/A]
    set dy [get_pins $t/delaybuf_3_clk_core/Y]
    puts $f "   delaybuf A arr [get_property $d arrival_max_rise] slew [get_property $d slew_max_rise] Y arr [get_property $dy arrival_max_rise] slew [get_property $dy slew_max_rise]"
  }
}
close $f
record done 1
close $results
puts "BOUNDARY SESSION DONE"
