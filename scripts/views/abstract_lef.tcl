# ===========================================================================
# abstract_lef.tcl   Abstract LEF of a routed level
# ===========================================================================

read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "ABSTRACT LEF DONE"
