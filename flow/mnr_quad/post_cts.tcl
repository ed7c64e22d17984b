# ===========================================================================
# post_cts.tcl   Quadrant clock balance, repair, and balance on a trial route
# ===========================================================================

source $::env(PROJECT_DIR)/flow/mnr_quad/clock_balance.tcl
balance_branches placement 4
detailed_placement
source $::env(PROJECT_DIR)/flow/common/post_cts.tcl

# Balance on a trial route
# Placement parasitics miss the spine segments that global routing sends
# around a crowded stretch of channel, so the branches are measured and
# padded again on a trial route at both corners. The global-route stage
# routes the design afresh and repairs hold on the result.
set_global_routing_layer_adjustment M6-M7 0.0
global_route -congestion_iterations 30
balance_branches global_routing 2
detailed_placement
check_placement -verbose
