# ===========================================================================
# abstract.tcl   Early tile LEF and timing view of one corner
# ===========================================================================

# The quadrant's early synthesis reads these views of an unrouted tile. Their
# check arcs hold no on-chip variation, and sign-off reads the views of
# scripts/views/timing_views.py instead.
# Run once for each corner, in a session of its own: with several corners
# loaded, the fast view would take the slow clock-to-output.
# Environment: ABSTRACT_STAGE (3_place or 4_cts), ABSTRACT_CORNER
# (slow, typical or fast), ABSTRACT_DIR, and LIB_FILES of that corner.

set stage $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
file mkdir $out

read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set ::env(MNR_TIMING_VIEW) 1
read_sdc $::env(PROJECT_DIR)/constraints/mnr_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# The model carries the tile's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mnr_tile_$corner $out/mnr_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/mnr_tile.lef
}
