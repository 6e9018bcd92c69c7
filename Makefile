# Column calibration block: the tile's flow, its checks, and the top's flow from flow/ccal_top/top.mk

FLOW_HOME ?= /opt/orfs/flow
# Threads of every stage that names no other count, fixed so that a run repeats exactly
NUM_CORES := 6
export FLOW_HOME NUM_CORES

# Block to build: ccal, the released 40-column block, or ccal48, the 48-column derivative
BLOCK ?= ccal
include flow/blocks/$(BLOCK).mk
export TILE_NAME TOP_NAME TILE_RAW_HOLD_MARGIN TILE_RAW_SETUP_MARGIN TOP_TRUNK_BALANCE_PS TILE_M7_STRAP CLOCK_TREE_VT TILE_WIDE_TREES TILE_ECO_ROUTE \
	TILE_CTS_SINK_CLUSTER TILE_ECO_HOLD_FLOOR TILE_DRC_REPAIR TILE_ABC_RELAX TILE_ECO_SETUP_VT

.DEFAULT_GOAL := ci-flow

include flow/ccal_top/top.mk

OPENROAD_RUN = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Tile synthesis in ORFS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
TILE_BUILD ?= build/$(TILE_NAME)
TILE_ORFS = $(TILE_BUILD)/orfs
TILE_SYNTH = $(TILE_ORFS)/results/asap7/$(TILE_NAME)/base
TILE_LOGS = $(TILE_BUILD)/logs
TILE_RTL_FILES = $(or $(TILE_RTL),$(wildcard rtl/ccal_tile*.sv rtl/ccal_clock_gate.sv))
TILE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ccal_tile/config.mk WORK_HOME=$(TILE_ORFS) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
	TILE_NAME=$(TILE_NAME) $(if $(BLOCK_DEFINES),VERILOG_DEFINES="$(addprefix -D,$(BLOCK_DEFINES))") \
	$(if $(TILE_RTL),TILE_RTL="$(TILE_RTL)")

.PHONY: synth-tile
synth-tile: $(TILE_BUILD)/1_synth.v

# ORFS does not track its design configuration, so a change here synthesizes from scratch.
$(TILE_SYNTH)/1_synth.odb: $(TILE_RTL_FILES) flow/ccal_tile/config.mk flow/ccal_tile/synth.tcl constraints/$(TILE_NAME)_func.sdc
	$(TILE_ORFS_MAKE) clean_synth
	$(TILE_ORFS_MAKE) synth

# The netlist that sign-off reads
$(TILE_BUILD)/1_synth.v: $(TILE_SYNTH)/1_synth.odb
	cp $(TILE_SYNTH)/1_2_yosys.v $@

# Tile stages in OpenROAD, each from the database of the stage before
TILE_STAGE = mkdir -p $(TILE_LOGS) && IN_DB=$< OUT_DB=$@ $(OPENROAD_RUN) -log $(TILE_LOGS)/$(basename $(notdir $@)).log
TILE_TIMING = flow/common/libraries.tcl flow/ccal_tile/timing_setup.tcl constraints/$(TILE_NAME)_func.sdc

$(TILE_BUILD)/2_1_scan.odb: $(TILE_SYNTH)/1_synth.odb flow/ccal_tile/scan.tcl flow/common/scan_swap.tcl
	$(TILE_STAGE) flow/ccal_tile/scan.tcl

$(TILE_BUILD)/2_2_outline.odb: $(TILE_BUILD)/2_1_scan.odb flow/ccal_tile/floorplan.tcl
	$(TILE_STAGE) flow/ccal_tile/floorplan.tcl

$(TILE_BUILD)/2_3_pins.odb: $(TILE_BUILD)/2_2_outline.odb flow/ccal_tile/pins.tcl
	$(TILE_STAGE) flow/ccal_tile/pins.tcl

$(TILE_BUILD)/2_4_taps.odb: $(TILE_BUILD)/2_3_pins.odb flow/ccal_tile/taps.tcl
	$(TILE_STAGE) flow/ccal_tile/taps.tcl

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_4_taps.odb flow/ccal_tile/pdn.tcl
	$(TILE_STAGE) flow/ccal_tile/pdn.tcl

$(TILE_BUILD)/3_1_global.odb: $(TILE_BUILD)/2_floorplan.odb flow/ccal_tile/global_place.tcl $(TILE_TIMING)
	$(TILE_STAGE) flow/ccal_tile/global_place.tcl

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/3_1_global.odb flow/ccal_tile/detail_place.tcl $(TILE_TIMING)
	$(TILE_STAGE) flow/ccal_tile/detail_place.tcl

.PHONY: floorplan-tile place-tile
floorplan-tile: $(TILE_BUILD)/2_floorplan.odb
place-tile: $(TILE_BUILD)/3_place.odb

# Scan chains, clock tree, routing and the final database
TILE_REPORTS = $(TILE_BUILD)/reports
TILE_CLOCKED = flow/common/libraries.tcl flow/ccal_tile/clocked_setup.tcl constraints/$(TILE_NAME)_func.sdc
# Threads of the routing stages, fixed so that a run repeats exactly
# Detailed routing takes most of the tile's time and runs alone in a rebuild, so it gets fourteen.
TILE_GRT_THREADS := 10
TILE_ROUTE_THREADS := 14
TILE_ECO_THREADS := 14
TILE_FINAL_THREADS := 10
TILE_ROUTE_STAGE = mkdir -p $(TILE_LOGS) $(TILE_REPORTS) && REPORT_DIR=$(TILE_REPORTS) IN_DB=$< OUT_DB=$@ \
	openroad -no_init -no_splash -threads $(1) -exit -log $(TILE_LOGS)/$(basename $(notdir $@)).log

$(TILE_BUILD)/4_1_chains.odb: $(TILE_BUILD)/3_place.odb flow/ccal_tile/scan_stitch.tcl $(TILE_TIMING)
	$(TILE_STAGE) flow/ccal_tile/scan_stitch.tcl

$(TILE_BUILD)/4_2_tree.odb: $(TILE_BUILD)/4_1_chains.odb flow/ccal_tile/cts.tcl flow/common/libraries.tcl constraints/$(TILE_NAME)_func.sdc
	$(TILE_STAGE) flow/ccal_tile/cts.tcl

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/4_2_tree.odb flow/ccal_tile/cts_repair.tcl flow/ccal_tile/wide_trees.tcl $(TILE_CLOCKED)
	$(TILE_STAGE) flow/ccal_tile/cts_repair.tcl

$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb flow/ccal_tile/global_route.tcl $(TILE_CLOCKED)
	$(call TILE_ROUTE_STAGE,$(TILE_GRT_THREADS)) flow/ccal_tile/global_route.tcl

$(TILE_BUILD)/5_2_fill.odb: $(TILE_BUILD)/5_1_grt.odb flow/ccal_tile/fill.tcl flow/ccal_tile/fillers.tcl
	$(TILE_STAGE) flow/ccal_tile/fill.tcl

$(TILE_BUILD)/5_3_route.odb: $(TILE_BUILD)/5_2_fill.odb flow/ccal_tile/detail_route.tcl
	$(call TILE_ROUTE_STAGE,$(TILE_ROUTE_THREADS)) flow/ccal_tile/detail_route.tcl

$(TILE_BUILD)/5_3_route.spef: $(TILE_BUILD)/5_3_route.odb flow/ccal_tile/extract.tcl
	IN_DB=$< OUT_SPEF=$@ $(OPENROAD_RUN) -log $(TILE_LOGS)/5_3_extract.log flow/ccal_tile/extract.tcl

# Timing ECO on the routed database, which passes unchanged when nothing fails
# It mends its misses by Vt swaps first, which change no wire, and routes only when those are not enough.
# That route visits the whole tile again, because a router restarted on the routed tile finds
# spacing markers on the clock nets' double-spacing rule (1,524 on run 05) and routes those nets again.
# Routing the changed nets alone with the rest held as fixed wiring took 9.5 minutes, but left corner
# spacing violations against the held wires (tile run 07), so the stage routes the whole tile, on the
# fourteen threads that a rebuild gives the tile while it runs alone (58 minutes on run 08).
$(TILE_BUILD)/6_1_eco.odb: $(TILE_BUILD)/5_3_route.odb $(TILE_BUILD)/5_3_route.spef flow/ccal_tile/eco.tcl flow/ccal_tile/fillers.tcl $(TILE_CLOCKED)
	mkdir -p $(TILE_REPORTS) $(TILE_LOGS) && SPEF=$(TILE_BUILD)/5_3_route.spef REPORT_DIR=$(TILE_REPORTS) IN_DB=$< OUT_DB=$@ \
	  openroad -no_init -no_splash -threads $(TILE_ECO_THREADS) -exit -log $(TILE_LOGS)/6_1_eco.log flow/ccal_tile/eco.tcl

# Faster Vt for the drivers of the slowest edges, with no change to the wires
$(TILE_BUILD)/6_1_eco.spef: $(TILE_BUILD)/6_1_eco.odb flow/ccal_tile/extract.tcl
	IN_DB=$< OUT_SPEF=$@ $(OPENROAD_RUN) -log $(TILE_LOGS)/6_1_extract.log flow/ccal_tile/extract.tcl

$(TILE_BUILD)/6_2_vt.odb: $(TILE_BUILD)/6_1_eco.odb $(TILE_BUILD)/6_1_eco.spef flow/ccal_tile/eco_vt.tcl $(TILE_CLOCKED)
	export SPEF=$(TILE_BUILD)/6_1_eco.spef && $(TILE_STAGE) flow/ccal_tile/eco_vt.tcl

# Markers of a fresh router check, routed again where the design's settings ask for it
$(TILE_BUILD)/6_3_repair.odb: $(TILE_BUILD)/6_2_vt.odb flow/ccal_tile/drc_repair.tcl
	$(call TILE_ROUTE_STAGE,$(TILE_ROUTE_THREADS)) flow/ccal_tile/drc_repair.tcl

TILE_FINAL_INPUT = $(TILE_BUILD)/$(if $(filter 1,$(TILE_DRC_REPAIR)),6_3_repair.odb,6_2_vt.odb)

# The database and DEF are written ahead of extraction, which drops the router's patches.
$(TILE_BUILD)/6_final.odb: $(TILE_FINAL_INPUT) flow/ccal_tile/final.tcl $(TILE_CLOCKED)
	$(call TILE_ROUTE_STAGE,$(TILE_FINAL_THREADS)) flow/ccal_tile/final.tcl

$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef: $(TILE_BUILD)/6_final.odb

# GDS, streamed by KLayout with the platform's layer map and the cells kept as instances
# The technology file names its LEFs relative to the DEF's folder, or the stream loses its vias.
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
TILE_KIT_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_KIT_GDS = $(foreach vt,L R SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/klayout.lyt: $(TILE_PLATFORM)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TILE_KIT_LEFS) --reference-dir $(TILE_BUILD)

# The DEF is written by the final stage, so the GDS follows the final database.
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/klayout.lyt
	klayout -zz -rd design_name=$(TILE_NAME) -rd in_def=$(TILE_BUILD)/6_final.def -rd in_files="$(TILE_KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_LOGS)/6_gds.log 2>&1 || (tail $(TILE_LOGS)/6_gds.log; rm -f $@; exit 1)

# Layout picture for the run records
$(TILE_BUILD)/6_final.png: $(TILE_BUILD)/6_final.gds flow/ccal_tile/layout_image.py
	klayout -zz -r flow/ccal_tile/layout_image.py -rd gds=$< -rd out=$@

.PHONY: cts-tile route-tile final-tile gds-tile tile
cts-tile: $(TILE_BUILD)/4_cts.odb
route-tile: $(TILE_BUILD)/5_3_route.odb
final-tile: $(TILE_BUILD)/6_final.odb
gds-tile: $(TILE_BUILD)/6_final.gds
tile: $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/6_final.gds views-tile

# Tile views for the top, one corner a session
TILE_VIEW_DIR = $(TILE_BUILD)/views
TILE_VIEW_FILES = $(TILE_VIEW_DIR)/$(TILE_NAME).lef $(TILE_VIEW_DIR)/$(TILE_NAME)_slow.lib $(TILE_VIEW_DIR)/$(TILE_NAME)_typ.lib $(TILE_VIEW_DIR)/$(TILE_NAME)_fast.lib

.PHONY: views-tile
views-tile: $(TILE_VIEW_FILES)

$(TILE_VIEW_DIR)/$(TILE_NAME).lef: $(TILE_BUILD)/6_final.odb flow/ccal_tile/abstract.tcl
	mkdir -p $(TILE_VIEW_DIR) $(TILE_LOGS)
	IN_DB=$< OUT_LEF=$@ $(OPENROAD_RUN) -log $(TILE_LOGS)/views_lef.log flow/ccal_tile/abstract.tcl

$(TILE_VIEW_DIR)/$(TILE_NAME)_%.lib: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef flow/ccal_tile/timing_model.tcl flow/common/libraries.tcl constraints/$(TILE_NAME)_func.sdc
	mkdir -p $(TILE_VIEW_DIR) $(TILE_LOGS)
	IN_DB=$< SPEF=$(TILE_BUILD)/6_final.spef CLOCK_TREE_BUILT=1 OUT_LIB=$@ VIEW=$* \
	  $(OPENROAD_RUN) -log $(TILE_LOGS)/views_$*.log flow/ccal_tile/timing_model.tcl

# Flow audit in each mode and the floorplan check
CHECK_PLACED ?= $(TILE_BUILD)/3_place.odb
TILE_MODES = func scan_shift

.PHONY: audit-tile check-floorplan
audit-tile: $(CHECK_PLACED)
	for mode in $(TILE_MODES); do \
	  mkdir -p $(TILE_BUILD)/audit/$$mode && \
	  IN_DB=$(CHECK_PLACED) SDC_FILE=constraints/$(TILE_NAME)_$$mode.sdc REPORT_DIR=$(TILE_BUILD)/audit/$$mode \
	    $(OPENROAD_RUN) -log $(TILE_BUILD)/audit/$$mode/audit.log flow/common/audit.tcl || exit 1; \
	done

check-floorplan: $(TILE_BUILD)/2_floorplan.odb $(CHECK_PLACED)
	FLOORPLAN_DB=$(TILE_BUILD)/2_floorplan.odb PLACED_DB=$(CHECK_PLACED) \
	  $(OPENROAD_RUN) -log $(TILE_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# CI: the tile through global placement, audited in every mode and held to the floorplan
# The floorplan check's verdict stands in its log, and CI passes it only with the misses that
# scripts/listed_misses.txt lists for the block.
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory audit-tile CHECK_PLACED=$(TILE_BUILD)/3_1_global.odb
	mkdir -p $(TILE_LOGS)
	$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(TILE_BUILD)/3_1_global.odb \
	  > $(TILE_LOGS)/ci_floorplan.out 2>&1; status=$$?; cat $(TILE_LOGS)/ci_floorplan.out; \
	  python3 scripts/listed_misses.py check-floorplan $(BLOCK) $$status $(TILE_LOGS)/ci_floorplan.out

# Port timing against the neighbours' 600 ps clock, at SS and then FF
# The database is built only when missing, so that a changed source does not start a rebuild of the
# level. The FF session scales the neighbours by the SS session's insertion, so a stale SS figure is
# removed first. A routed database needs its SPEF, and the script fails without it, while a placed one
# is timed on placement estimates.
TIMING_DB ?= $(TILE_BUILD)/3_place.odb
TIMING_LEVEL ?= $(TILE_NAME)
NEIGHBOUR_DIR = $(if $(filter $(TOP_NAME),$(TIMING_LEVEL)),$(TOP_BUILD),$(TILE_BUILD))/neighbour

.PHONY: check-neighbour-timing
check-neighbour-timing: $(if $(wildcard $(TIMING_DB)),,$(TIMING_DB))
	mkdir -p $(NEIGHBOUR_DIR)
	rm -f $(NEIGHBOUR_DIR)/$(TIMING_LEVEL)_mean_SS.txt
	for corner in SS FF; do \
	  IN_DB=$(TIMING_DB) SPEF=$(SPEF) ESTIMATE=$(if $(SPEF),,placement) LEVEL=$(TIMING_LEVEL) CORNER=$$corner \
	    REPORT_DIR=$(NEIGHBOUR_DIR) TILE_VIEWS=$(TILE_VIEWS) \
	    $(OPENROAD_RUN) -log $(NEIGHBOUR_DIR)/$(TIMING_LEVEL)_$$corner.log scripts/check_neighbour_timing.tcl || status=1; \
	done; exit $${status:-0}
include ci.mk
include scripts/checks.mk
include flow/handoff.mk

# Sign-off of the whole block: every level from its RTL to GDS, the signoff command on each level
# and the project's own checks. Every step runs, so one failure hides no other, and the last line
# counts them. The build itself must succeed for anything to be judged.
SIGNOFF_CHECKS = check-xprop check-power-window check-slvt check-instances check-outline check-ir-sum check-clock-tree \
	check-flat-timing check-scan-shift check-neighbour-top check-faults

# The routed top against the neighbours' clock, with its extracted parasitics
.PHONY: check-neighbour-top
check-neighbour-top:
	$(MAKE) --no-print-directory check-neighbour-timing TIMING_LEVEL=$(TOP_NAME) TIMING_DB=$(TOP_BUILD)/6_final.odb \
	  SPEF=$(TOP_BUILD)/6_final.spef

.PHONY: signoff signoff-tile build-all release release-tile release-top
# The release: make signoff with the figures of both levels' sign-off runs written to runs/signoff.csv,
# and a release run of each level (the command's release bars, nothing open in signoff/pending). The
# command compares a release run's figures with that record and refuses to write the record in the
# same run, so each release run follows its level's recorded run, in a folder of its own: the tile's
# beside the top's sign-off, the top's beside the hand-off and its check. Beside the checks of the sign-off
# results, with four flat sessions of 5 GB or more, it ran out of memory.
RELEASE ?=
RELEASE_TILE_STEP = $(if $(RELEASE),release-tile)
RELEASE_TOP_STEP = $(if $(RELEASE),release-top)
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record RELEASE=1

release-tile:
	signoff run signoff/$(TILE_NAME).toml --release --out build/signoff/$(TILE_NAME)_release

release-top:
	signoff run signoff/$(TOP_NAME).toml --release --out build/signoff/$(TOP_NAME)_release

build-all:
	$(MAKE) --no-print-directory tile
	$(MAKE) --no-print-directory gds-top final-top

# SIGNOFF_FLAGS passes options to both levels' sign-off runs: make release sets --record.
SIGNOFF_FLAGS ?=
signoff-tile: $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds
	signoff run signoff/$(TILE_NAME).toml $(SIGNOFF_FLAGS)

# Order and cores of a sign-off run
# The tile is built alone. Its sign-off then runs on cores 4 to 14 beside the top's stages up to global
# route on cores 0 to 3, since the top reads only the tile's views and GDS, and the top's detailed
# route waits for it, because the route takes twelve cores. The checks of the final databases run
# beside the top's sign-off, and the checks of the sign-off results after it, side by side.
SIGNOFF_LOGS = build/signoff_steps
TILE_SIGNOFF_CPUS ?= 4-14
TOP_SIGNOFF_CPUS ?= 0-11
CHECK_CPUS ?= 12-14
DATABASE_CHECKS = check-xprop check-power-window check-slvt check-instances check-outline check-neighbour-top
RESULT_CHECKS = check-ir-sum check-clock-tree check-flat-timing check-scan-shift check-faults

# A step's output and status are kept for the count at the end
signoff_step = $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).status

signoff:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory tile
	{ taskset -c $(TILE_SIGNOFF_CPUS) $(call signoff_step,signoff-tile); } & \
	$(MAKE) --no-print-directory $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/5_1_grt.odb; status=$$?; wait; exit $$status
	$(MAKE) --no-print-directory gds-top final-top
	{ taskset -c $(TOP_SIGNOFF_CPUS) $(call signoff_step,signoff-top); } & \
	for step in $(DATABASE_CHECKS) $(RELEASE_TILE_STEP); do taskset -c $(CHECK_CPUS) $(call signoff_step,$$step); done; wait
	for step in $(RESULT_CHECKS); do { $(call signoff_step,$$step); } & done; wait
	for step in $(RELEASE_TOP_STEP); do { $(call signoff_step,$$step); } & done; \
	$(call signoff_step,handoff); $(call signoff_step,check-handoff); wait
	@passed=0; failed=0; \
	for step in signoff-tile signoff-top $(SIGNOFF_CHECKS) handoff check-handoff $(RELEASE_TILE_STEP) $(RELEASE_TOP_STEP); do \
	  echo "== $$step"; cat $(SIGNOFF_LOGS)/$$step.log; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
