# Project checks of the targets that signoff does not measure

# Folders of the block's checks and hand-off, build/checks for the release and build/checks48 for the derivative
BLOCK_TAG := $(patsubst ccal%,%,$(BLOCK))
CHECK_DIR := build/checks$(BLOCK_TAG)
CHECK_PYTHON ?= python3
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA := sta -no_init -no_splash -exit
CHECK_KIT = $(FLOW_HOME)/platforms/asap7

# Layout databases, the final ones unless a run names another stage
CHECK_STAGE ?= 6_final
CHECK_TILE_DB ?= $(TILE_BUILD)/$(CHECK_STAGE).odb
CHECK_TOP_DB ?= $(TOP_BUILD)/$(CHECK_STAGE).odb
CHECK_TILE_FLOORPLAN_DB ?= $(TILE_BUILD)/2_floorplan.odb

# Sign-off results of each level: final netlist, parasitics by corner, IR voltages
CHECK_SIGNOFF ?= build/signoff
CHECK_TILE_RUN ?= $(CHECK_SIGNOFF)/$(TILE_NAME)
CHECK_TOP_RUN ?= $(CHECK_SIGNOFF)/$(TOP_NAME)

# Copies of both levels' results for the fault entries
# A fault's copy of the project leaves out the command's own run folders, so the entries read these copies
# with CHECK_SIGNOFF=$(CHECK_FAULT_INPUTS). Make them after the sign-off runs of both levels.
CHECK_FAULT_INPUTS := $(CHECK_DIR)/fault_inputs
CHECK_FAULT_FILES := $(foreach level,$(TILE_NAME) $(TOP_NAME),$(addprefix $(CHECK_FAULT_INPUTS)/$(level)/,layout/final.v \
	parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef ir/VDD.voltage.csv ir/VSS.voltage.csv)) \
	$(foreach mode,func scan_shift,$(foreach corner,SS TT FF,$(CHECK_FAULT_INPUTS)/$(TOP_NAME)/timing/$(mode)/$(corner)/effective.sdc))

check-fault-inputs: $(CHECK_FAULT_FILES)

# The faults of these checks, run by the sign-off command on copies of the project
CHECK_FAULT_RUN ?= $(CHECK_SIGNOFF)/$(BLOCK)_checks

check-faults: check-fault-inputs
	signoff run signoff/$(BLOCK)_checks.toml --only faults --out $(CHECK_FAULT_RUN) | tee $(CHECK_DIR)/faults.log
	grep -q '^PASS  faults' $(CHECK_DIR)/faults.log

$(CHECK_FAULT_INPUTS)/%: $(CHECK_SIGNOFF)/%
	mkdir -p $(@D)
	cp $< $@

.PHONY: check-xprop check-xprop-tile check-xprop-top check-power-window check-power-window-tile check-power-window-top check-slvt check-instances check-outline check-ir-sum \
	check-clock-tree check-flat-timing check-scan-shift check-fault-inputs check-faults

# Four-state reset of the tile alone and of the top with its eight tiles, in Icarus
XPROP_TILE_RTL := rtl/ccal_tile_pkg.sv $(filter-out rtl/ccal_tile_pkg.sv,$(sort $(wildcard rtl/ccal_tile*.sv))) rtl/ccal_clock_gate.sv
XPROP_TOP_RTL ?= rtl/ccal_tile_pkg.sv rtl/ccal_top_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_TIMEOUT ?= 180
XPROP_RUN = $(CHECK_PYTHON) scripts/checks/xprop.py --work $(CHECK_DIR)/xprop --timeout $(XPROP_TIMEOUT) \
	--library $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(addprefix --define ,$(BLOCK_DEFINES))

check-xprop: check-xprop-tile check-xprop-top

check-xprop-tile:
	$(XPROP_RUN) --level $(TILE_NAME) --bench tests/xprop/ccal_tile_xprop_tb.sv $(XPROP_TILE_RTL) tests/xprop/ICGx1_ASAP7_75t_L.v

check-xprop-top:
	$(XPROP_RUN) --level $(TOP_NAME) --bench tests/xprop/ccal_top_xprop_tb.sv $(XPROP_TOP_RTL) tests/xprop/ICGx1_ASAP7_75t_L.v

# Power window of each level's workload run, on the RTL with a monitor of the tiles' control pins
# A drain pair is two rows of COLUMNS cycles. The block's define sets COLUMNS, or else the package's default does.
POWER_WINDOW_DEFAULT = $(shell awk '$$1 == "`define" && $$2 == "CCAL_COLUMNS" { print $$3 }' rtl/ccal_tile_pkg.sv)
POWER_WINDOW_COLUMNS = $(strip $(or $(patsubst CCAL_COLUMNS=%,%,$(filter CCAL_COLUMNS=%,$(BLOCK_DEFINES))),$(POWER_WINDOW_DEFAULT)))
POWER_WINDOW_PAIR = $(shell expr 2 \* "$(POWER_WINDOW_COLUMNS)" 2> /dev/null)
POWER_WINDOW_RUN = $(CHECK_PYTHON) scripts/checks/power_window.py --work $(CHECK_DIR)/power_window \
	--pair-cycles $(POWER_WINDOW_PAIR) --threads $(CHECK_THREADS) --model tests/xprop/ICGx1_ASAP7_75t_L.v \
	--library $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(addprefix --define ,$(BLOCK_DEFINES))
POWER_WINDOW_COUNT = @test -n "$(POWER_WINDOW_PAIR)" || { echo "FAIL no column count: BLOCK_DEFINES and rtl/ccal_tile_pkg.sv give '$(POWER_WINDOW_COLUMNS)'"; exit 1; }

check-power-window: check-power-window-tile check-power-window-top

check-power-window-tile:
	$(POWER_WINDOW_COUNT)
	$(POWER_WINDOW_RUN) --design designs/$(TILE_NAME).json --monitor tests/power_window/ccal_tile_window.sv

check-power-window-top:
	$(POWER_WINDOW_COUNT)
	$(POWER_WINDOW_RUN) --design designs/$(TOP_NAME).json --monitor tests/power_window/ccal_top_window.sv

# Layout counts and floorplan of both levels
check-slvt:
	mkdir -p $(CHECK_DIR)
	TILE_DB=$(CHECK_TILE_DB) TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) -log $(CHECK_DIR)/slvt.log scripts/checks/slvt.tcl

check-instances:
	mkdir -p $(CHECK_DIR)
	TILE_DB=$(CHECK_TILE_DB) TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) -log $(CHECK_DIR)/instances.log scripts/checks/instances.tcl

check-outline:
	mkdir -p $(CHECK_DIR)
	TILE_FLOORPLAN_DB=$(CHECK_TILE_FLOORPLAN_DB) TILE_DB=$(CHECK_TILE_DB) TOP_DB=$(CHECK_TOP_DB) \
	  $(CHECK_OPENROAD) -log $(CHECK_DIR)/outline.log scripts/checks/outline.tcl

# Static IR of both levels added up at every tile
check-ir-sum:
	$(CHECK_PYTHON) scripts/checks/ir_sum.py --tile $(CHECK_TILE_RUN)/ir --top $(CHECK_TOP_RUN)/ir

# Flat block in sta, one session for each corner and mode
FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func scan_shift
# The top's constraints as its sign-off run applied them name the reference registers of the port budgets.
FLAT_RUN = TILE_NETLIST=$(CHECK_TILE_RUN)/layout/final.v TOP_NETLIST=$(CHECK_TOP_RUN)/layout/final.v \
	TILE_SPEF=$(CHECK_TILE_RUN)/parasitics/$$corner.spef TOP_SPEF=$(CHECK_TOP_RUN)/parasitics/$$corner.spef \
	TOP_REFERENCE_SDC=$(CHECK_TOP_RUN)/timing/$$mode/$$corner/effective.sdc \
	CORNER=$$corner MODE=$$mode FLOW_HOME=$(FLOW_HOME) THREADS=$(CHECK_THREADS)

check-clock-tree:
	mkdir -p $(CHECK_DIR)/clock_tree
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  echo "clock tree at $$corner in $$mode, log $(CHECK_DIR)/clock_tree/$${corner}_$$mode.log"; \
	  $(FLAT_RUN) WORK=$(CHECK_DIR)/clock_tree $(CHECK_STA) scripts/checks/clock_tree.tcl \
	    > $(CHECK_DIR)/clock_tree/$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|note|tile|  )' $(CHECK_DIR)/clock_tree/$${corner}_$$mode.log || \
	    { echo "FAIL $$corner $$mode gave no result; see $(CHECK_DIR)/clock_tree/$${corner}_$$mode.log"; status=1; }; \
	done; done; exit $$status

# Setup at the slow corner and hold at the fast one
check-flat-timing:
	mkdir -p $(CHECK_DIR)/flat_timing
	@status=0; for corner in SS FF; do for mode in $(FLAT_MODES); do \
	  echo "flat timing at $$corner in $$mode, log $(CHECK_DIR)/flat_timing/$${corner}_$$mode.log"; \
	  $(FLAT_RUN) WORK=$(CHECK_DIR)/flat_timing $(CHECK_STA) scripts/checks/flat_timing.tcl \
	    > $(CHECK_DIR)/flat_timing/$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|setup|hold|  )' $(CHECK_DIR)/flat_timing/$${corner}_$$mode.log || \
	    { echo "FAIL $$corner $$mode gave no result; see $(CHECK_DIR)/flat_timing/$${corner}_$$mode.log"; status=1; }; \
	done; done; exit $$status

# Scan shift through every chain of the final netlists
SCAN_RUN = $(CHECK_PYTHON) scripts/checks/scan_shift.py --kit $(CHECK_KIT)/verilog/stdcell

check-scan-shift:
	$(SCAN_RUN) --level $(TILE_NAME) --chains 8 --netlist $(CHECK_TILE_RUN)/layout/final.v --work $(CHECK_DIR)/scan/$(TILE_NAME)
	$(SCAN_RUN) --level $(TOP_NAME) --chains 17 --netlist $(CHECK_TOP_RUN)/layout/final.v \
	  --tile-level $(TILE_NAME) --tile-netlist $(CHECK_TILE_RUN)/layout/final.v --work $(CHECK_DIR)/scan/$(TOP_NAME)
