# ===========================================================================
# config.mk   Flow settings of the quadrant top mnr_quad
# ===========================================================================

export PROJECT_DIR      ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_VIEWS       ?= $(PROJECT_DIR)/build/mnr_tile/views

export DESIGN_NAME       = mnr_quad
export DESIGN_NICKNAME   = mnr_quad
export PLATFORM          = asap7

# The tile and the clusters enter as views; their RTL is not synthesized here.
export VERILOG_FILES     = $(PROJECT_DIR)/rtl/mnr_stage.v \
                           $(PROJECT_DIR)/rtl/mnr_sync.v \
                           $(PROJECT_DIR)/rtl/mnr_clock_gate.v \
                           $(PROJECT_DIR)/rtl/mnr_clamp.v \
                           $(PROJECT_DIR)/rtl/mnr_clock_reset.v \
                           $(PROJECT_DIR)/rtl/mnr_axi_slave.v \
                           $(PROJECT_DIR)/rtl/mnr_image_ram.v \
                           $(PROJECT_DIR)/rtl/mnr_distributor.v \
                           $(PROJECT_DIR)/rtl/mnr_sequencer.v \
                           $(PROJECT_DIR)/rtl/mnr_link.v \
                           $(PROJECT_DIR)/rtl/mnr_power_ctrl.v \
                           $(PROJECT_DIR)/rtl/mnr_quad.v
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE         ?= $(PROJECT_DIR)/constraints/mnr_quad_functional.sdc
export MNR_SDC           = $(PROJECT_DIR)/constraints/mnr_quad_functional.sdc

export ADDITIONAL_LEFS   = $(TILE_VIEWS)/mnr_tile.lef \
                           $(PROJECT_DIR)/views/mnr_cluster_edge.lef \
                           $(PROJECT_DIR)/views/mnr_cluster_middle.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS   = $(TILE_VIEWS)/mnr_tile_slow.lib \
                           $(PROJECT_DIR)/views/mnr_cluster_edge.lib \
                           $(PROJECT_DIR)/views/mnr_cluster_middle.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export CORNER            = WC
export ASAP7_USE_VT      = LVT RVT
export ADDER_MAP_FILE    =
export SYNTH_ARGS        = -noabc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Five macro columns at a 160 um cluster pitch, a 50 um south band and a
# 10 um north strip (doc/specification.rst, section 8)
export DIE_AREA          = 0 0 420.000 694.170
export CORE_AREA         = 0 0 420.000 694.170
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/mnr_quad/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/mnr_quad/io.tcl
export TAPCELL_TCL       = $(PROJECT_DIR)/flow/mnr_quad/tapcell.tcl
export PDN_TCL           = $(PROJECT_DIR)/flow/mnr_quad/pdn.tcl
export POST_PDN_TCL      = $(PROJECT_DIR)/flow/mnr_quad/pdn_join.tcl
# The stock macro placer still runs after the script; it must see the
# channels as free and leave the locked macros where they are.
export MACRO_PLACE_HALO  = 0.5 0.5
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------------------
# Scan of the top's own registers
# ---------------------------------------------------------------------------
# The power controller's state and the control stages stay off the chains,
# and no chain passes through a synchronizer.
export SCAN_CHAINS       = 2
export SCAN_IN_PORT      = scan_in_top
export SCAN_OUT_PORT     = scan_out_top
export SCAN_ENABLE_PORT  = scan_en
# The top chains end on a gate with scan_en, so scan_out_top is 0 outside
# shift like the tile chains, which the RTL gates.
export SCAN_OUT_GATED    = 1
export SCAN_EXCLUDE      = u_power_ctrl.* *_sync.* *u_stage_*
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/mnr_quad/post_global_place.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY     = 0.80
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/mnr_quad/global_place.tcl
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# With every cell placed, the stock global placer keeps the placement.
export GLOBAL_PLACEMENT_ARGS = -incremental
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/mnr_quad/global_route.tcl

# ---------------------------------------------------------------------------
# Corners, clock tree and repair
# ---------------------------------------------------------------------------
# The macros' views join each corner's cell libraries. The clusters and the
# RAM have one typical view each, derated 10% in the SDC.
MACRO_LIBS_SLOW          = $(TILE_VIEWS)/mnr_tile_slow.lib $(PROJECT_DIR)/views/mnr_cluster_edge.lib \
                           $(PROJECT_DIR)/views/mnr_cluster_middle.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
MACRO_LIBS_FAST          = $(TILE_VIEWS)/mnr_tile_fast.lib $(PROJECT_DIR)/views/mnr_cluster_edge.lib \
                           $(PROJECT_DIR)/views/mnr_cluster_middle.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS_SLOW)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS_FAST)
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 10
# Repair works on estimated wires. Run 30 left 38 pins above the 320 ps
# limit after detailed routing, up to 476 ps at the row-3 tiles' config
# inputs, so repair aimed 20% below it (256 ps). The SDC now sets 288 ps,
# and 10% under that keeps the same aim.
export SLEW_MARGIN       = 10
export SKIP_CTS_REPAIR_TIMING = 1
# The config chains (flow/mnr_quad/config_trunk.tcl) are planned: repair
# may size their repeaters but removes no buffer, and their nets are
# dont_touch, which pin swapping and gate cloning would break (ODB-0373).
export SKIP_BUFFER_REMOVAL = 1
export SKIP_PIN_SWAP     = 1
export SKIP_GATE_CLONING = 1
# The clock structure is the project's own (flow/mnr_quad/clock_plan.tcl):
# the tree builder builds only the register trees that it names.
export PRE_CTS_TCL       = $(PROJECT_DIR)/flow/mnr_quad/clock_plan.tcl
export POST_CTS_TCL      = $(PROJECT_DIR)/flow/mnr_quad/post_cts.tcl

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# Run 21 stood at 16 to 22 violations from its fourth iteration on, in
# short stubborn-tile iterations, so the route stops at iteration 15.
export DETAILED_ROUTE_END_ITERATION = 15
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Final report and GDS
# ---------------------------------------------------------------------------
# The tile's GDS is merged into the quadrant's. The clusters are black
# boxes with no layout, and the platform leaves its RAMs empty too.
export TILE_GDS         ?= $(PROJECT_DIR)/build/mnr_tile/results/asap7/mnr_tile/base/6_final.gds
export ADDITIONAL_GDS    = $(TILE_GDS)
export GDS_ALLOW_EMPTY   = fakeram.*|mnr_cluster_.*
# M8 and M9 have no resistance in the platform's RC table, which stops the
# flow's own drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/mnr_quad/final_rc.tcl
