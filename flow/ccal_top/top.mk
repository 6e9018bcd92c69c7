# Top level: ORFS synthesis with the tiles as black boxes, then the top's own stages in OpenROAD

TOP_BUILD := build/ccal_top
TOP_FLOW := flow/ccal_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_THREADS := 4

# Tile views and constraints, which a run may point elsewhere
TILE_VIEWS ?= build/ccal_tile/views
TOP_SDC ?= constraints/ccal_top_func.sdc

# The tile is read from its Liberty view only: handed its RTL as well, slang lists the tile's inner
# localparams as parameters of the black box, which the Liberty cell lacks.
TOP_RTL := rtl/ccal_tile_pkg.sv $(filter-out rtl/ccal_tile%.sv,$(sort $(wildcard rtl/*.sv)))
TOP_TILE_VIEWS := $(TILE_VIEWS)/ccal_tile.lef $(TILE_VIEWS)/ccal_tile_slow.lib
TOP_SYNTH := $(TOP_BUILD)/orfs/results/asap7/ccal_top/base

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan swap replaces.
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
	VERILOG_FILES="$(abspath $(TOP_RTL))" \
	SDC_FILE=$(abspath $(TOP_SDC)) \
	TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_STAGE = mkdir -p $(TOP_LOGS) && \
	FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) TOP_SDC=$(TOP_SDC) \
	TOP_SYNTH_DB=$(TOP_SYNTH)/1_synth.odb \
	openroad -no_init -no_splash -exit -log $(TOP_LOGS)/$(basename $(notdir $@)).log

TOP_SETUP := $(TOP_FLOW)/setup.tcl flow/common/libraries.tcl

.PHONY: synth-top floorplan-top place-top

synth-top: $(TOP_BUILD)/1_synth.v

# ORFS does not track its own settings, so a stale netlist is cleaned first
$(TOP_SYNTH)/1_synth.odb: $(TOP_RTL) $(TOP_SDC) $(TOP_FLOW)/config.mk $(TOP_TILE_VIEWS)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

# The netlist that sign-off reads
$(TOP_BUILD)/1_synth.v: $(TOP_SYNTH)/1_synth.odb
	cp $(TOP_SYNTH)/1_2_yosys.v $@

floorplan-top: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/2_5_pdn.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_SYNTH)/1_synth.odb $(TOP_FLOW)/floorplan.tcl $(TOP_SETUP) flow/common/scan_swap.tcl
	$(TOP_STAGE) $(TOP_FLOW)/floorplan.tcl

$(TOP_BUILD)/2_2_macro_place.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/macro_place.tcl $(TOP_SETUP)
	$(TOP_STAGE) $(TOP_FLOW)/macro_place.tcl

$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/2_2_macro_place.odb $(TOP_FLOW)/pins.tcl $(TOP_SETUP)
	$(TOP_STAGE) $(TOP_FLOW)/pins.tcl

$(TOP_BUILD)/2_4_taps.odb: $(TOP_BUILD)/2_3_pins.odb $(TOP_FLOW)/taps.tcl $(TOP_SETUP)
	$(TOP_STAGE) $(TOP_FLOW)/taps.tcl

$(TOP_BUILD)/2_5_pdn.odb: $(TOP_BUILD)/2_4_taps.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETUP)
	$(TOP_STAGE) $(TOP_FLOW)/pdn.tcl

place-top: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_5_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_SETUP) $(TOP_SDC)
	$(TOP_STAGE) $(TOP_FLOW)/place.tcl
	klayout -zz -r $(TOP_FLOW)/layout_image.py -rd boxes=$(TOP_BUILD)/3_place_boxes.txt -rd out=$(TOP_BUILD)/3_place.png
