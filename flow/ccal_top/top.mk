# Top level: ORFS synthesis with the tiles as black boxes, then the top's own stages in OpenROAD

TOP_BUILD := build/$(TOP_NAME)
TOP_FLOW := flow/ccal_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_THREADS := 4

# Tile views and constraints, which a run may point elsewhere
TILE_VIEWS ?= build/$(TILE_NAME)/views
TOP_SDC ?= constraints/$(TOP_NAME)_func.sdc

# The tile is read from its Liberty view only: handed its RTL as well, slang lists the tile's inner
# localparams as parameters of the black box, which the Liberty cell lacks.
TOP_RTL := rtl/ccal_tile_pkg.sv $(filter-out rtl/ccal_tile%.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SYNTH := $(TOP_BUILD)/orfs/results/asap7/$(TOP_NAME)/base

# The tile's views are named by their absolute paths. The root Makefile has rules for the relative
# names, which would rebuild the tile, and the top only reads what the tile's own flow has written.
TOP_TILE_VIEWS := $(abspath $(TILE_VIEWS)/$(TILE_NAME).lef $(TILE_VIEWS)/$(TILE_NAME)_slow.lib)
TOP_TILE_CORNERS := $(abspath $(TILE_VIEWS)/$(TILE_NAME)_slow.lib $(TILE_VIEWS)/$(TILE_NAME)_fast.lib)
TILE_GDS ?= build/$(TILE_NAME)/6_final.gds
TOP_TILE_GDS := $(abspath $(TILE_GDS))

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan swap replaces.
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
	VERILOG_FILES="$(abspath $(TOP_RTL))" \
	SDC_FILE=$(abspath $(TOP_SDC)) \
	TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TILE_NAME=$(TILE_NAME) TOP_NAME=$(TOP_NAME) $(if $(BLOCK_DEFINES),VERILOG_DEFINES="$(addprefix -D,$(BLOCK_DEFINES))")

# Four threads on four fixed cores, so that a run repeats exactly
# Cores 0 to 3 leave the others to the tile's sign-off, which runs beside the top in make signoff.
TOP_CPUS ?= 0-3
TOP_STAGE_CPUS = $(TOP_CPUS)
TOP_STAGE_THREADS = $(TOP_THREADS)
TOP_STAGE = mkdir -p $(TOP_LOGS) && \
	FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) TOP_SDC=$(TOP_SDC) \
	TOP_SYNTH_DB=$(TOP_SYNTH)/1_synth.odb \
	taskset -c $(TOP_STAGE_CPUS) openroad -no_init -no_splash -threads $(TOP_STAGE_THREADS) -exit \
	-log $(TOP_LOGS)/$(basename $(notdir $@)).log

# Detailed routing and the two ECO rounds spend most of the top's time in the router, so they get
# twelve threads on twelve cores. make signoff starts them once the tile's sign-off has ended.
TOP_ROUTE_THREADS := 12
TOP_ROUTE_CPUS ?= 0-11
TOP_ROUTED := $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco2.odb
$(TOP_ROUTED): private TOP_STAGE_CPUS = $(TOP_ROUTE_CPUS)
$(TOP_ROUTED): private TOP_STAGE_THREADS = $(TOP_ROUTE_THREADS)

TOP_SETUP := $(TOP_FLOW)/setup.tcl flow/common/libraries.tcl
TOP_TIMING := $(TOP_FLOW)/timing.tcl $(TOP_SETUP)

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

# The power stage also writes the bump feed points for sign-off
$(TOP_BUILD)/2_5_pdn.odb: $(TOP_BUILD)/2_4_taps.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETUP)
	$(TOP_STAGE) $(TOP_FLOW)/pdn.tcl

place-top: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_5_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_SETUP) $(TOP_SDC)
	$(TOP_STAGE) $(TOP_FLOW)/place.tcl
	klayout -zz -r $(TOP_FLOW)/layout_image.py -rd boxes=$(TOP_BUILD)/3_place_boxes.txt -rd out=$(TOP_BUILD)/3_place.png

.PHONY: cts-top route-top final-top gds-top signoff-top

# Scan chains, then the clock tree, then repair with the tree at SS and FF
$(TOP_BUILD)/4_1_scan.odb: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/scan.tcl $(TOP_TIMING)
	$(TOP_STAGE) $(TOP_FLOW)/scan.tcl

$(TOP_BUILD)/4_2_tree.odb: $(TOP_BUILD)/4_1_scan.odb $(TOP_FLOW)/tree.tcl $(TOP_TIMING) $(TOP_SDC) $(TOP_TILE_VIEWS)
	$(TOP_STAGE) $(TOP_FLOW)/tree.tcl

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_2_tree.odb $(TOP_FLOW)/cts.tcl $(TOP_TIMING) $(TOP_SDC) $(TOP_TILE_CORNERS)
	$(TOP_STAGE) $(TOP_FLOW)/cts.tcl

cts-top: $(TOP_BUILD)/4_cts.odb

# Global route with its repairs, detailed route, the timing ECO on the routed database, and fill
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/grt.tcl $(TOP_TIMING) $(TOP_SDC) $(TOP_TILE_CORNERS)
	$(TOP_STAGE) $(TOP_FLOW)/grt.tcl

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/route.tcl $(TOP_TIMING)
	$(TOP_STAGE) $(TOP_FLOW)/route.tcl

$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb $(TOP_FLOW)/extract.tcl $(TOP_SETUP)
	mkdir -p $(TOP_LOGS) && STAGE=5_2_route FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) \
	  taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  -log $(TOP_LOGS)/5_2_route_extract.log $(TOP_FLOW)/extract.tcl

# Two ECO rounds, the second on the first one's extracted routing
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef $(TOP_FLOW)/eco.tcl $(TOP_TIMING) \
	$(TOP_SDC) $(TOP_TILE_CORNERS)
	export ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco && $(TOP_STAGE) $(TOP_FLOW)/eco.tcl

$(TOP_BUILD)/5_3_eco2.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef $(TOP_FLOW)/eco.tcl $(TOP_TIMING) \
	$(TOP_SDC) $(TOP_TILE_CORNERS)
	export ECO_INPUT=5_3_eco ECO_OUTPUT=5_3_eco2 && $(TOP_STAGE) $(TOP_FLOW)/eco.tcl

# Parasitics of the repaired routing: the ECO writes them when it changed anything
$(TOP_BUILD)/5_3_eco.spef $(TOP_BUILD)/5_3_eco2.spef: $(TOP_BUILD)/%.spef: $(TOP_BUILD)/%.odb $(TOP_FLOW)/extract.tcl $(TOP_SETUP)
	mkdir -p $(TOP_LOGS) && STAGE=$* FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) \
	  taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  -log $(TOP_LOGS)/$*_extract.log $(TOP_FLOW)/extract.tcl

$(TOP_BUILD)/5_3_vt.odb: $(TOP_BUILD)/5_3_eco2.odb $(TOP_BUILD)/5_3_eco2.spef $(TOP_FLOW)/eco_vt.tcl $(TOP_TIMING) \
	$(TOP_SDC) $(TOP_TILE_CORNERS)
	$(TOP_STAGE) $(TOP_FLOW)/eco_vt.tcl

$(TOP_BUILD)/5_4_fill.odb: $(TOP_BUILD)/5_3_vt.odb $(TOP_FLOW)/fill.tcl $(TOP_TIMING)
	$(TOP_STAGE) $(TOP_FLOW)/fill.tcl

route-top: $(TOP_BUILD)/5_4_fill.odb

# Final database, DEF, netlist, parasitics and reports
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_4_fill.odb $(TOP_FLOW)/final.tcl $(TOP_TIMING) $(TOP_SDC) $(TOP_TILE_CORNERS)
	$(TOP_STAGE) $(TOP_FLOW)/final.tcl
	klayout -zz -r $(TOP_FLOW)/layout_image.py -rd boxes=$(TOP_BUILD)/6_final_boxes.txt -rd out=$(TOP_BUILD)/6_final.png

final-top: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/6_final.odb

# GDS with the platform's layer map, and the tile's own GDS as the cell of the macro
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_STREAM_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(abspath $(TILE_VIEWS)/$(TILE_NAME).lef)
TOP_STREAM_GDS := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/stream.py $(TOP_TILE_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir $(TOP_BUILD)
	klayout -zz -r $(TOP_FLOW)/stream.py -rd tech=$(TOP_BUILD)/klayout.lyt -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd macros="$(TOP_TILE_GDS)" -rd cells="$(TOP_STREAM_GDS)" -rd top=$(TOP_NAME) -rd out=$@ > $(TOP_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/6_final_gds.log; rm -f $@; exit 1; }

gds-top: $(TOP_BUILD)/6_final.gds

signoff-top: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
	signoff run signoff/$(TOP_NAME).toml $(SIGNOFF_FLAGS)
