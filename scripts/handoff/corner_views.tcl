# ===========================================================================
# corner_views.tcl   Parasitics and timing view of one corner
# ===========================================================================

# handoff.py runs this once for each level and corner to extract, and once
# for each corner to write the quadrant's view, each in a session of its own,
# because with several corners loaded the fast view would take the slow
# clock-to-output.

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set spef $out/${design}_$corner.spef

read_db $::env(HANDOFF_ODB)

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The platform's rules hold a single model, so every corner gets the same
# resistance and capacitance under its own name. A view session reads the
# SPEF that the extraction session of its corner wrote.
if {![info exists ::env(HANDOFF_SDC)]} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $spef
}

# ---------------------------------------------------------------------------
# Timing view and abstract
# ---------------------------------------------------------------------------
if {[info exists ::env(HANDOFF_SDC)]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }

  # The SDC has no set_driving_cell, because the model would count the
  # clock port's driver into every arc.
  read_sdc $::env(HANDOFF_SDC)

  # The model writer gives no arcs to the ports of a clock generated inside
  # the level, so clk_axi is deleted. clk_core then reaches the AXI
  # registers through their gate, and the AXI arcs refer to the clk_core
  # edges on which clk_axi rises.
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $spef
  set_propagated_clock [all_clocks]

  # The model carries the level's own insertion delay, not a source latency.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
}

puts "HANDOFF SESSION DONE"
