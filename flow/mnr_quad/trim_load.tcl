# ===========================================================================
# trim_load.tcl   Routed quadrant, one corner and one mode, for the trim
# ===========================================================================
# Sourced by trim_measure.tcl and trim_setup.tcl. Environment: TRIM_CORNER
# (SS, TT or FF), TRIM_ODB, TRIM_SPEF, TILE_VIEWS; TRIM_MODE (a mode of
# constraints/, functional unless set).

set corner      $::env(TRIM_CORNER)
set odb_file    $::env(TRIM_ODB)
set spef_file   $::env(TRIM_SPEF)
set project     [file normalize [file dirname [info script]]/../..]
set kit         [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set tile_views  $project/build/mnr_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set mode        [expr {[info exists ::env(TRIM_MODE)] ? $::env(TRIM_MODE) : "functional"}]
if {![file exists $project/constraints/mnr_quad_$mode.sdc]} {
  error "trim_load: no constraints for mode $mode"
}

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------
# Kit cells, both flavours
set cell_libraries {}
foreach flavour {RVT LVT} {
  lappend cell_libraries \
    $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
# Macro views
set tile_view [dict get {SS slow TT typical FF fast} $corner]
set view_libraries [list $tile_views/mnr_tile_$tile_view.lib \
                      $project/views/mnr_cluster_edge.lib \
                      $project/views/mnr_cluster_middle.lib \
                      $kit/lib/NLDM/fakeram7_256x32.lib]
# Missing inputs
foreach file [concat $cell_libraries $view_libraries [list $odb_file $spef_file]] {
  if {![file exists $file]} {
    error "trim_load: missing $file"
  }
}

suppress_message STA 1212
foreach library [concat $cell_libraries $view_libraries] {
  read_liberty $library
}
read_db $odb_file
read_spef $spef_file

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $project/constraints/mnr_quad_$mode.sdc

# The SDC's mean-arrival queries leave each net's reduced model in place,
# so the port loads reach the timer only once the SPEF is read again.
read_spef $spef_file

# Analysis settings
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
