# Column calibration block: the tile's flow, its checks, and the top's flow from flow/ccal_top/top.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
export FLOW_HOME NUM_CORES

.DEFAULT_GOAL := ci-flow

include flow/ccal_top/top.mk

OPENROAD_RUN = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Tile synthesis in ORFS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
TILE_BUILD ?= build/ccal_tile
TILE_ORFS = $(TILE_BUILD)/orfs
TILE_SYNTH = $(TILE_ORFS)/results/asap7/ccal_tile/base
TILE_LOGS = $(TILE_BUILD)/logs
TILE_RTL_FILES = $(or $(TILE_RTL),$(wildcard rtl/ccal_tile*.sv rtl/ccal_clock_gate.sv))
TILE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ccal_tile/config.mk WORK_HOME=$(TILE_ORFS) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
	$(if $(TILE_RTL),TILE_RTL="$(TILE_RTL)")

.PHONY: synth-tile
synth-tile: $(TILE_BUILD)/1_synth.v

# ORFS does not track its design configuration, so a change here synthesizes from scratch.
$(TILE_SYNTH)/1_synth.odb: $(TILE_RTL_FILES) flow/ccal_tile/config.mk constraints/ccal_tile_func.sdc
	$(TILE_ORFS_MAKE) clean_synth
	$(TILE_ORFS_MAKE) synth

# The netlist that sign-off reads
$(TILE_BUILD)/1_synth.v: $(TILE_SYNTH)/1_synth.odb
	cp $(TILE_SYNTH)/1_2_yosys.v $@

# Tile stages in OpenROAD, each from the database of the stage before
TILE_STAGE = mkdir -p $(TILE_LOGS) && IN_DB=$< OUT_DB=$@ $(OPENROAD_RUN) -log $(TILE_LOGS)/$(basename $(notdir $@)).log
TILE_TIMING = flow/common/libraries.tcl flow/ccal_tile/timing_setup.tcl constraints/ccal_tile_func.sdc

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

# Tile views for the top, one corner a session
TILE_VIEW_DIR = $(TILE_BUILD)/views
TILE_VIEW_FILES = $(TILE_VIEW_DIR)/ccal_tile.lef $(TILE_VIEW_DIR)/ccal_tile_slow.lib $(TILE_VIEW_DIR)/ccal_tile_typ.lib $(TILE_VIEW_DIR)/ccal_tile_fast.lib

.PHONY: views-tile
views-tile: $(TILE_VIEW_FILES)

$(TILE_VIEW_DIR)/ccal_tile.lef: $(TILE_BUILD)/3_place.odb flow/ccal_tile/abstract.tcl
	mkdir -p $(TILE_VIEW_DIR) $(TILE_LOGS)
	IN_DB=$< OUT_LEF=$@ $(OPENROAD_RUN) -log $(TILE_LOGS)/views_lef.log flow/ccal_tile/abstract.tcl

$(TILE_VIEW_DIR)/ccal_tile_%.lib: $(TILE_BUILD)/3_place.odb flow/ccal_tile/timing_model.tcl flow/common/libraries.tcl constraints/ccal_tile_func.sdc
	mkdir -p $(TILE_VIEW_DIR) $(TILE_LOGS)
	IN_DB=$< OUT_LIB=$@ VIEW=$* $(OPENROAD_RUN) -log $(TILE_LOGS)/views_$*.log flow/ccal_tile/timing_model.tcl

# Flow audit in each mode and the floorplan check
CHECK_PLACED ?= $(TILE_BUILD)/3_place.odb
TILE_MODES = func scan_shift

.PHONY: audit-tile check-floorplan
audit-tile: $(CHECK_PLACED)
	for mode in $(TILE_MODES); do \
	  mkdir -p $(TILE_BUILD)/audit/$$mode && \
	  IN_DB=$(CHECK_PLACED) SDC_FILE=constraints/ccal_tile_$$mode.sdc REPORT_DIR=$(TILE_BUILD)/audit/$$mode \
	    $(OPENROAD_RUN) -log $(TILE_BUILD)/audit/$$mode/audit.log flow/common/audit.tcl || exit 1; \
	done

check-floorplan: $(TILE_BUILD)/2_floorplan.odb $(CHECK_PLACED)
	FLOORPLAN_DB=$(TILE_BUILD)/2_floorplan.odb PLACED_DB=$(CHECK_PLACED) \
	  $(OPENROAD_RUN) -log $(TILE_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# CI: the tile through global placement, audited in every mode and held to the floorplan
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory audit-tile check-floorplan CHECK_PLACED=$(TILE_BUILD)/3_1_global.odb

# Port timing against the neighbours' 600 ps clock, at SS and then FF
TIMING_DB ?= $(TILE_BUILD)/3_place.odb
TIMING_LEVEL ?= ccal_tile

.PHONY: check-neighbour-timing
check-neighbour-timing: $(TIMING_DB)
	mkdir -p $(TILE_BUILD)/neighbour
	for corner in SS FF; do \
	  IN_DB=$(TIMING_DB) LEVEL=$(TIMING_LEVEL) CORNER=$$corner REPORT_DIR=$(TILE_BUILD)/neighbour \
	    $(OPENROAD_RUN) -log $(TILE_BUILD)/neighbour/$(TIMING_LEVEL)_$$corner.log scripts/check_neighbour_timing.tcl || status=1; \
	done; exit $${status:-0}
include ci.mk
