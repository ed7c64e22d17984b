# ===========================================================================
# extract_corner.tcl   Parasitics of one corner
# ===========================================================================

# handoff.py runs this once for each level and corner.

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set spef $out/${design}_$corner.spef

read_db $::env(HANDOFF_ODB)

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The platform's rules hold a single model, so every corner gets the same
# resistance and capacitance under its own name.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $spef

puts "HANDOFF SESSION DONE"
