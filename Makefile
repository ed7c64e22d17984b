# ===========================================================================
# Makefile   Build, implement and sign off levanger-mnr
# ===========================================================================

PROJECT_DIR := $(CURDIR)
BUILD       := build

# Threads of each level's flow, pinned so that a build repeats exactly:
# the counts that built the signed-off tile and quadrant. CORES=N on the
# command line sets both.
TILE_CORES  ?= 14
QUAD_CORES  ?= 10
ifdef CORES
TILE_CORES  := $(CORES)
QUAD_CORES  := $(CORES)
endif
FLOW        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# The flow maps flops to DFFHQx4, which has no scan twin, and its own
# setting of DONT_USE_CELLS overrides the design's, so it is set here.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_WORK   := $(PROJECT_DIR)/$(BUILD)/mnr_tile
TILE_FLOW   := $(FLOW) DESIGN_CONFIG=$(PROJECT_DIR)/flow/mnr_tile/config.mk \
               PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(TILE_WORK) \
               NUM_CORES=$(TILE_CORES) DONT_USE_CELLS="$(DONT_USE)"
TILE_STAMP  := flow/common/stage_stamp.sh $(TILE_WORK) mnr_tile

TILE_RTL    := rtl/mnr_defines.vh rtl/mnr_clock_gate.v rtl/mnr_tile_table.v \
               rtl/mnr_tile_delay.v rtl/mnr_tile_crossbar.v rtl/mnr_tile.v

.PHONY: all test ci bench tile-stamps tile-synth tile-place tile-cts tile-route tile \
        tile-place-check tile-views quad-place-check quad-stamps quad-synth quad-floorplan quad-place quad signoff-tile \
        signoff-quad bump-sources own-checks own-selftests boundary-compare upf-check upf-selftest signoff clean

all: tile

# ---------------------------------------------------------------------------
# Tests run by CI
# ---------------------------------------------------------------------------
test ci:
	bash .ci/checks.sh

bench:
	signoff run signoff/mnr_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tile
	signoff run signoff/mnr_quad.toml --only lock,design,bench --out $(BUILD)/signoff/bench_quad

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------
tile-stamps:
	@$(TILE_STAMP) 1 $(TILE_RTL) flow/mnr_tile/config.mk constraints/mnr_tile.sdc
	@$(TILE_STAMP) 2 flow/mnr_tile/floorplan.tcl flow/mnr_tile/io.tcl flow/mnr_tile/pdn.tcl flow/common/scan_swap.tcl
	@$(TILE_STAMP) 3 flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl
	@$(TILE_STAMP) 4 flow/common/pre_cts.tcl flow/common/post_cts.tcl
	@$(TILE_STAMP) 5 flow/mnr_tile/config.mk

tile-synth: tile-stamps
	$(TILE_FLOW) synth

tile-place: tile-stamps
	$(TILE_FLOW) place

tile-place-check:
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

tile-cts: tile-stamps
	$(TILE_FLOW) cts

tile-route: tile-stamps
	$(TILE_FLOW) route

# After routing, eco.sh raises hold at FF on the flow's routed database
# (5_3_fillcell.odb) by register flavour and writes 5_route.odb, which the
# finish step reads.
tile: tile-stamps
	$(TILE_FLOW) route
	flow/mnr_tile/eco.sh $(TILE_WORK)/eco \
	    $(TILE_WORK)/results/asap7/mnr_tile/base/5_3_fillcell.odb $(TILE_WORK)/results/asap7/mnr_tile/base/5_route.odb
	@$(TILE_STAMP) 6 flow/mnr_tile/config.mk flow/mnr_tile/eco.sh flow/mnr_tile/eco_hold.tcl \
	    $(TILE_WORK)/results/asap7/mnr_tile/base/5_route.odb
	$(TILE_FLOW) finish

# Views for the quadrant. From the routed tile, timing_views.py characterizes
# the netlist with its parasitics, one session for each corner, clock pin
# driver and output load. The quadrant's early synthesis in CI takes the
# model writer's views of the placed tile (abstract.tcl, one corner a
# session), which hold no on-chip variation. ABSTRACT_STAGE picks the tile
# database, whose digest goes beside the views (not among them, since the
# quadrant's stages hash every file there).
ABSTRACT_STAGE ?= 6_final
TILE_VIEWS  := $(TILE_WORK)/views
TILE_BASE   := $(TILE_WORK)/results/asap7/mnr_tile/base
VIEW_JOBS   ?= 14

tile-views:
ifeq ($(ABSTRACT_STAGE),6_final)
	python3 scripts/views/timing_views.py --level mnr_tile --odb $(TILE_BASE)/6_final.odb \
	    --netlist $(TILE_BASE)/6_final.v --spef $(TILE_BASE)/6_final.spef --sdc constraints/mnr_tile.sdc \
	    --out $(TILE_VIEWS) --work $(TILE_WORK)/views_work --lef --jobs $(VIEW_JOBS)
else
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/mnr_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	    CORNER=WC ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=slow ABSTRACT_DIR=$(TILE_VIEWS)
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/mnr_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
	    CORNER=TC ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=typical ABSTRACT_DIR=$(TILE_VIEWS)
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/mnr_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	    CORNER=BC ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_CORNER=fast ABSTRACT_DIR=$(TILE_VIEWS)
endif
	sha256sum $(TILE_BASE)/$(ABSTRACT_STAGE).odb | cut -d' ' -f1 > $(TILE_WORK)/views.sha

# ---------------------------------------------------------------------------
# Quadrant
# ---------------------------------------------------------------------------
QUAD_WORK   := $(PROJECT_DIR)/$(BUILD)/mnr_quad
QUAD_FLOW   := $(FLOW) DESIGN_CONFIG=$(PROJECT_DIR)/flow/mnr_quad/config.mk \
               PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(QUAD_WORK) TILE_VIEWS=$(TILE_VIEWS) \
               NUM_CORES=$(QUAD_CORES) DONT_USE_CELLS="$(DONT_USE)"
QUAD_STAMP  := flow/common/stage_stamp.sh $(QUAD_WORK) mnr_quad

QUAD_RTL    := rtl/mnr_defines.vh rtl/mnr_stage.v rtl/mnr_sync.v rtl/mnr_clock_gate.v rtl/mnr_clamp.v \
               rtl/mnr_clock_reset.v rtl/mnr_axi_slave.v rtl/mnr_image_ram.v \
               rtl/mnr_distributor.v rtl/mnr_sequencer.v rtl/mnr_link.v rtl/mnr_power_ctrl.v \
               rtl/mnr_quad.v

quad-stamps:
	@$(QUAD_STAMP) 1 $(QUAD_RTL) flow/mnr_quad/config.mk constraints/mnr_quad_common.sdc \
	    constraints/mnr_quad_functional.sdc $(wildcard $(TILE_VIEWS)/*) views/*.lef views/*.lib
	@$(QUAD_STAMP) 2 flow/mnr_quad/macro_place.tcl flow/mnr_quad/io.tcl flow/mnr_quad/tapcell.tcl \
	    flow/mnr_quad/pdn.tcl flow/mnr_quad/pdn_join.tcl flow/common/scan_swap.tcl
	@$(QUAD_STAMP) 3 flow/common/scan_stitch.tcl flow/mnr_quad/scan_chains.tcl flow/mnr_quad/scan_enable_tree.tcl flow/mnr_quad/post_global_place.tcl flow/common/connect_supplies.tcl flow/mnr_quad/global_place.tcl flow/mnr_quad/config_trunk.tcl flow/mnr_quad/link_place.tcl flow/mnr_quad/seed_place.tcl flow/mnr_quad/east_hops.tcl
	@$(QUAD_STAMP) 4 flow/mnr_quad/clock_plan.tcl flow/mnr_quad/clock_balance.tcl flow/mnr_quad/post_cts.tcl \
	    flow/common/post_cts.tcl
	@$(QUAD_STAMP) 5 flow/mnr_quad/config.mk flow/mnr_quad/global_route.tcl

quad-synth: quad-stamps
	$(QUAD_FLOW) synth

quad-floorplan: quad-stamps
	$(QUAD_FLOW) floorplan

quad-place: quad-stamps
	$(QUAD_FLOW) place

quad-place-check:
	$(QUAD_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# After routing, eco.sh repairs slew, setup and hold at the slow and fast
# corners in one session on the flow's routed database (5_3_fillcell.odb),
# and writes 5_route.odb. detour.sh moves the buffers that stand off their
# nets' way near the slew limit and routes their nets again. trim.sh then times the routed
# quadrant one corner at a time and chooses clock pads to swap to LVT, and
# then RVT buffers to LVT on paths short of setup at the slow corner where
# hold stays met (trim_setup.tcl); the
# finish step applies the list before it writes the final database,
# netlist, SPEF and GDS.
QUAD_TRIM   := $(QUAD_WORK)/trim

QUAD_RESULT := $(QUAD_WORK)/results/asap7/mnr_quad/base
QUAD_ECO    := $(QUAD_WORK)/eco
ECO_THREADS ?= 14
DETOUR_THREADS ?= 14

quad: quad-stamps
	$(QUAD_FLOW) route
	TILE_VIEWS=$(TILE_VIEWS) ECO_THREADS=$(ECO_THREADS) flow/mnr_quad/eco.sh $(QUAD_ECO) \
	    $(QUAD_RESULT)/5_3_fillcell.odb $(QUAD_RESULT)/5_route.odb
	TILE_VIEWS=$(TILE_VIEWS) DETOUR_THREADS=$(DETOUR_THREADS) flow/mnr_quad/detour.sh $(QUAD_WORK)/detour \
	    $(QUAD_RESULT)/5_route.odb
	TILE_VIEWS=$(TILE_VIEWS) SPLIT_THREADS=$(DETOUR_THREADS) flow/mnr_quad/split.sh $(QUAD_WORK)/split \
	    $(QUAD_RESULT)/5_route.odb
	TILE_VIEWS=$(TILE_VIEWS) flow/mnr_quad/trim.sh $(QUAD_TRIM) $(QUAD_RESULT)/5_route.odb
	@$(QUAD_STAMP) 6 flow/mnr_quad/final_report.tcl flow/mnr_quad/channel_supply.tcl flow/mnr_quad/final_rc.tcl flow/mnr_quad/trim_apply.tcl \
	    flow/mnr_quad/eco.sh flow/mnr_quad/eco_repair.tcl flow/mnr_quad/detour.sh flow/mnr_quad/eco_detour.tcl \
	    flow/mnr_quad/split.sh flow/mnr_quad/eco_split.tcl \
	    $(QUAD_RESULT)/5_route.odb \
	    $(QUAD_TRIM)/swaps.tsv
	$(QUAD_FLOW) finish PRE_FINAL_REPORT_TCL=$(PROJECT_DIR)/flow/mnr_quad/final_report.tcl \
	    TRIM_SWAPS=$(QUAD_TRIM)/swaps.tsv

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Each level is signed off by the installed signoff command; the project's
# own scripts cover what it does not judge (scripts/*/README.md).
signoff-tile: tile
	signoff run signoff/mnr_tile.toml

signoff-quad: quad
	signoff run signoff/mnr_quad.toml

# Feed points of signoff's IR check under the bumps, from the quadrant's grid
bump-sources:
	BUMP_ODB=$(QUAD_WORK)/results/asap7/mnr_quad/base/3_place.odb BUMP_TOML=signoff/mnr_quad_bumps.toml \
	    openroad -exit -no_splash scripts/bumps/bump_sources.tcl

SIM_STAGE ?= final

own-checks:
	python3 scripts/scan_shift/scan_shift.py --stage $(SIM_STAGE)
	python3 scripts/reset_x/reset_x.py --stage $(SIM_STAGE)
	python3 scripts/power_cycle/power_cycle.py --stage $(SIM_STAGE)
	python3 scripts/flat_timing/flat_timing.py
	python3 scripts/ir_maps/ir_maps.py
	python3 scripts/figures/figures.py
	python3 scripts/upf_check/upf_check.py --netlist $(QUAD_RESULT)/6_final.v

# The quadrant's timing through the tiles' boundaries by the tiles' views
# against flat timing of the routed pair
boundary-compare:
	python3 scripts/flat_timing/boundary_compare.py

own-selftests:
	python3 scripts/scan_shift/scan_shift.py --selftest --stage $(SIM_STAGE)
	python3 scripts/reset_x/reset_x.py --selftest --stage $(SIM_STAGE)
	python3 scripts/power_cycle/power_cycle.py --selftest --stage $(SIM_STAGE)
	python3 scripts/flat_timing/flat_timing.py --selftest
	python3 scripts/flat_timing/boundary_compare.py --selftest
	python3 scripts/ir_maps/ir_maps.py --selftest
	python3 scripts/figures/figures.py --selftest
	python3 scripts/upf_check/upf_check.py --selftest

# Isolation strategies of the UPF against the RTL's clamps and enables
upf-check:
	python3 scripts/upf_check/upf_check.py

upf-selftest:
	python3 scripts/upf_check/upf_check.py --selftest

signoff:
	$(MAKE) tile
	$(MAKE) tile-views ABSTRACT_STAGE=6_final
	$(MAKE) quad
	signoff run signoff/mnr_tile.toml
	signoff run signoff/mnr_quad.toml
	$(MAKE) own-checks

clean:
	rm -rf $(BUILD)/mnr_tile $(BUILD)/mnr_quad $(BUILD)/signoff

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
# GDS, abstracts, timing views, netlists, parasitics, constraints and power
# intent of both levels, with the cluster views and a manifest. The
# databases are read where they lie, and nothing is written beside them.
# The hand-off is then timed alone against sign-off's figures.
TILE_RESULTS    ?= $(TILE_WORK)/results/asap7/mnr_tile/base
QUAD_RESULTS    ?= $(QUAD_WORK)/results/asap7/mnr_quad/base
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4

.PHONY: handoff handoff-selftest views-check views-selftest

handoff:
	python3 scripts/handoff/handoff.py --tile-results $(TILE_RESULTS) --tile-views $(TILE_VIEWS) \
	    --quad-results $(QUAD_RESULTS) --out $(HANDOFF_DIR) --threads $(HANDOFF_THREADS)
	python3 scripts/handoff/handoff_check.py --handoff $(HANDOFF_DIR) --signoff $(BUILD)/signoff
	python3 scripts/handoff/views_check.py --handoff $(HANDOFF_DIR) --jobs $(VIEW_JOBS)

# The check of the hand-off against a bad input, and the timing views of
# both levels against their netlists
handoff-selftest:
	python3 scripts/handoff/handoff_check.py --selftest --handoff $(HANDOFF_DIR) --signoff $(BUILD)/signoff

views-check:
	python3 scripts/handoff/views_check.py --handoff $(HANDOFF_DIR) --jobs $(VIEW_JOBS)

views-selftest:
	python3 scripts/handoff/views_check.py --handoff $(HANDOFF_DIR) --jobs $(VIEW_JOBS) \
	    --selftest tests/cases/views/shifted_arcs.tsv
