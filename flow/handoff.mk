# Hand-off to chip integration: views, netlists, parasitics, constraints and figures of the block

HANDOFF_DIR ?= build/handoff$(BLOCK_TAG)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# A level's results are named by their absolute paths while they exist, because the level's own rules
# would rebuild it for any changed source. Those rules only build what is missing.
handoff_input = $(if $(wildcard $1),$(abspath $1),$1)
HANDOFF_TOP_DB = $(call handoff_input,$(TOP_BUILD)/6_final.odb)
HANDOFF_TILE_DB = $(call handoff_input,$(TILE_BUILD)/6_final.odb)

HANDOFF_LEVELS = $(TOP_NAME) $(TILE_NAME)
HANDOFF_MODES = func scan_shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(TOP_NAME).gds $(TOP_NAME).lef $(TOP_NAME)_slow.lib $(TOP_NAME)_typ.lib $(TOP_NAME)_fast.lib \
	$(TOP_NAME).v $(TILE_NAME).v $(TOP_NAME).spef $(TILE_NAME).spef \
	power.txt ir/$(TOP_NAME)_vdd.png ir/$(TOP_NAME)_vss.png ir/$(TILE_NAME)_vdd.png ir/$(TILE_NAME)_vss.png \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),clock_tree/$(corner)_$(mode).log))) $(HANDOFF_SDC_FILES)

# Sessions side by side, each on one thread
HANDOFF_JOBS ?= 3

.PHONY: handoff check-handoff check-handoff-sdc

# The SDC files are made by a make of their own, so that their sessions run side by side.
handoff: $(filter-out $(HANDOFF_SDC_FILES),$(HANDOFF_FILES))
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_SDC_FILES)
	cd $(HANDOFF_DIR) && find . -type f ! -path './logs/*' ! -path './check/*' ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# GDS
# The top's stream fills the tile instances from the tile's GDS, so the block's GDS is handed over as
# it is once it is seen to hold the tile's layout.
$(HANDOFF_DIR)/$(TOP_NAME).gds: $(call handoff_input,$(TOP_BUILD)/6_final.gds) $(call handoff_input,$(TILE_BUILD)/6_final.gds) \
	flow/ccal_top/handoff_gds.py
	mkdir -p $(HANDOFF_LOGS)
	klayout -zz -r flow/ccal_top/handoff_gds.py -rd top=$(TOP_BUILD)/6_final.gds -rd tile=$(TILE_BUILD)/6_final.gds \
	  -rd top_cell=$(TOP_NAME) -rd tile_cell=$(TILE_NAME) > $(HANDOFF_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	cp $(TOP_BUILD)/6_final.gds $@

# Abstract
$(HANDOFF_DIR)/$(TOP_NAME).lef: $(HANDOFF_TOP_DB) flow/ccal_top/abstract.tcl
	mkdir -p $(HANDOFF_LOGS)
	IN_DB=$(TOP_BUILD)/6_final.odb OUT_LEF=$@ $(OPENROAD_RUN) -log $(HANDOFF_LOGS)/lef.log flow/ccal_top/abstract.tcl

# Timing models, one corner a session, each with the tiles' view of its corner
$(HANDOFF_DIR)/$(TOP_NAME)_slow.lib: $(call handoff_input,$(TILE_VIEWS)/$(TILE_NAME)_slow.lib)
$(HANDOFF_DIR)/$(TOP_NAME)_typ.lib: $(call handoff_input,$(TILE_VIEWS)/$(TILE_NAME)_typ.lib)
$(HANDOFF_DIR)/$(TOP_NAME)_fast.lib: $(call handoff_input,$(TILE_VIEWS)/$(TILE_NAME)_fast.lib)
$(HANDOFF_DIR)/$(TOP_NAME)_%.lib: $(HANDOFF_TOP_DB) flow/ccal_top/timing_model.tcl flow/common/libraries.tcl constraints/$(TOP_NAME)_func.sdc
	mkdir -p $(HANDOFF_LOGS)
	IN_DB=$(TOP_BUILD)/6_final.odb SPEF=$(TOP_BUILD)/6_final.spef TILE_VIEWS=$(TILE_VIEWS) VIEW=$* OUT_LIB=$@ \
	  $(OPENROAD_RUN) -log $(HANDOFF_LOGS)/lib_$*.log flow/ccal_top/timing_model.tcl

# Netlists and parasitics, which the final stage of each level writes with its database
$(HANDOFF_DIR)/$(TOP_NAME).v $(HANDOFF_DIR)/$(TOP_NAME).spef: $(HANDOFF_DIR)/$(TOP_NAME).%: $(HANDOFF_TOP_DB)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/6_final.$* $@

$(HANDOFF_DIR)/$(TILE_NAME).v $(HANDOFF_DIR)/$(TILE_NAME).spef: $(HANDOFF_DIR)/$(TILE_NAME).%: $(HANDOFF_TILE_DB)
	mkdir -p $(@D)
	cp $(TILE_BUILD)/6_final.$* $@

# Constraints of each level, mode and corner, in plain SDC
# The project's files count the port budgets from a register that at_mean_arrival picks in the
# session, so the generator reads each of them on the hand-off's netlist and parasitics at one corner
# and writes the budgets as delays against the ideal clock edge.
corner_view = $(if $(filter SS,$1),slow,$(if $(filter TT,$1),typ,fast))
HANDOFF_SDC_SESSION = FLOW_HOME=$(FLOW_HOME) LEVEL=$1 MODE=$2 CORNER=$3 THREADS=1 \
	NETLIST=$(HANDOFF_DIR)/$1.v SPEF=$(HANDOFF_DIR)/$1.spef $(if $(filter $(TOP_NAME),$1),TILE_LIB=$(TILE_VIEWS)/$(TILE_NAME)_$(call corner_view,$3).lib)

define handoff_sdc_rule
$(HANDOFF_DIR)/$1_$2_$3.sdc: constraints/$1_$2.sdc $(HANDOFF_DIR)/$1.v $(HANDOFF_DIR)/$1.spef \
	$(if $(filter $(TOP_NAME),$1),$(call handoff_input,$(TILE_VIEWS)/$(TILE_NAME)_$(call corner_view,$3).lib)) \
	flow/handoff_sdc.tcl flow/common/handoff_timing.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(call HANDOFF_SDC_SESSION,$1,$2,$3) SDC=$$< OUT_SDC=$$@ WORK=$(HANDOFF_LOGS)/sdc_$1_$2_$3 \
	  $(CHECK_STA) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$1_$2_$3.log 2>&1 || \
	  { grep -E '^(FAIL|Error)' $(HANDOFF_LOGS)/sdc_$1_$2_$3.log; rm -rf $(HANDOFF_LOGS)/sdc_$1_$2_$3; exit 1; }
	rm -rf $(HANDOFF_LOGS)/sdc_$1_$2_$3
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# Self-test power from the sign-off runs of both levels
$(HANDOFF_DIR)/power.txt: $(CHECK_TILE_RUN)/report.json $(CHECK_TOP_RUN)/report.json scripts/power_figure.py signoff/$(TOP_NAME)_bumps.toml
	mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/power_figure.py --tile $(CHECK_TILE_RUN)/report.json --top $(CHECK_TOP_RUN)/report.json \
	  --tile-name $(TILE_NAME) --top-name $(TOP_NAME) --bumps signoff/$(TOP_NAME)_bumps.toml > $@.part
	mv $@.part $@

# IR maps of both rails at both levels, each from 0 to its own worst drop
# The top is drawn at 1 pixel a micron and three times as high, since the strip is 13 times longer than high.
IR_MAP = mkdir -p $(@D) && $(CHECK_PYTHON) scripts/ir_map.py $< --out $@

$(HANDOFF_DIR)/ir/$(TILE_NAME)_vdd.png: $(CHECK_TILE_RUN)/ir/VDD.voltage.csv scripts/ir_map.py
	$(IR_MAP)

$(HANDOFF_DIR)/ir/$(TILE_NAME)_vss.png: $(CHECK_TILE_RUN)/ir/VSS.voltage.csv scripts/ir_map.py
	$(IR_MAP) --ground

$(HANDOFF_DIR)/ir/$(TOP_NAME)_vdd.png: $(CHECK_TOP_RUN)/ir/VDD.voltage.csv scripts/ir_map.py
	$(IR_MAP) --pixels-per-um 1 --stretch-y 3

$(HANDOFF_DIR)/ir/$(TOP_NAME)_vss.png: $(CHECK_TOP_RUN)/ir/VSS.voltage.csv scripts/ir_map.py
	$(IR_MAP) --ground --pixels-per-um 1 --stretch-y 3

# Flat insertion and skew of every register, from the project's clock-tree check
# The check takes about 20 minutes, so it runs only when its logs are missing or older than the sign-off
# runs that it reads.
CLOCK_TREE_LOGS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(CHECK_DIR)/clock_tree/$(corner)_$(mode).log))

$(CLOCK_TREE_LOGS) &: $(CHECK_TILE_RUN)/layout/final.v $(CHECK_TOP_RUN)/layout/final.v
	$(MAKE) --no-print-directory check-clock-tree

$(HANDOFF_DIR)/clock_tree/%.log: $(CHECK_DIR)/clock_tree/%.log
	mkdir -p $(@D)
	grep -q '^PASS clk' $< || { echo "handoff: $< does not pass clk"; exit 1; }
	cp $< $@

# The views in a parent of two blocks against the specification's port budgets, at every corner. At SS
# and FF the flat routed block is then timed under the same budgets, printed beside the model and judged
# as well, which takes about 7 minutes a corner.
HANDOFF_FLAT_CORNERS ?= SS FF
PARENT_DESIGN ?= tests/cases/handoff_parent$(BLOCK_TAG).v
PARENT_SDC ?= tests/cases/handoff_parent.sdc
PARENT_BUDGETS ?= tests/cases/handoff_budgets.sdc
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_CHECK_RUN = CHECK_DIR=$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF_DIR) PARENT=$(PARENT_DESIGN) PARENT_SDC=$(PARENT_SDC) \
	BUDGETS=$(PARENT_BUDGETS) TOP_REPORT=$(CHECK_TOP_RUN)/report.json FLOW_HOME=$(FLOW_HOME)

check-handoff: $(addprefix $(HANDOFF_DIR)/,$(TOP_NAME).lef $(TOP_NAME)_slow.lib $(TOP_NAME)_typ.lib $(TOP_NAME)_fast.lib)
	mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/*.tsv
	@status=0; for corner in SS TT FF; do \
	  echo "parent at $$corner, log $(HANDOFF_CHECK)/model_$$corner.log"; \
	  $(HANDOFF_CHECK_RUN) VIEW=model CORNER=$$corner $(OPENROAD_RUN) -log $(HANDOFF_CHECK)/model_$$corner.log \
	    scripts/check_handoff.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  |$(TOP_NAME)|model)' $(HANDOFF_CHECK)/model_$$corner.log || \
	    { echo "FAIL parent at $$corner gave no result"; status=1; }; \
	done; \
	mode=func; for corner in $(HANDOFF_FLAT_CORNERS); do \
	  echo "flat block at $$corner, log $(HANDOFF_CHECK)/flat_$$corner.log"; \
	  $(HANDOFF_CHECK_RUN) $(FLAT_RUN) VIEW=flat WORK=$(HANDOFF_CHECK)/flat $(CHECK_STA) scripts/check_handoff.tcl \
	    > $(HANDOFF_CHECK)/flat_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  |flat)' $(HANDOFF_CHECK)/flat_$$corner.log || \
	    { echo "FAIL flat block at $$corner gave no result"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory check-handoff-sdc || status=1; \
	exit $$status

# Each hand-off SDC in a bare sta session, against the project's constraints in a session with the
# sign-off command's sdc.tcl, on the hand-off's netlist and parasitics: every port's setup and hold slack must agree
# within 0.1 ps. The pairs of sessions run three at a time.
HANDOFF_SDC_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_SDC_MODES ?= $(HANDOFF_MODES)
HANDOFF_SDC_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_SDC_CHECKS = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	$(level)_$(mode)_$(corner))))
HANDOFF_SDC_CHECK = $(HANDOFF_CHECK)/sdc

check-handoff-sdc:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(addprefix $(HANDOFF_DIR)/,$(addsuffix .sdc,$(HANDOFF_SDC_CHECKS)))
	rm -rf $(HANDOFF_SDC_CHECK)
	mkdir -p $(HANDOFF_SDC_CHECK)
	-$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(foreach check,$(HANDOFF_SDC_CHECKS),$(HANDOFF_SDC_CHECK)/$(check).log)
	@status=0; for check in $(HANDOFF_SDC_CHECKS); do \
	  echo "$$check.sdc against the project constraints, log $(HANDOFF_SDC_CHECK)/$$check.log"; \
	  grep -hE '^(PASS|FAIL|  FAIL|$(TOP_NAME)_|$(TILE_NAME)_)' $(HANDOFF_SDC_CHECK)/$${check}_project.log $(HANDOFF_SDC_CHECK)/$$check.log; \
	  grep -q '^PASS' $(HANDOFF_SDC_CHECK)/$$check.log 2>/dev/null || { echo "FAIL $$check.sdc"; status=1; }; \
	done; exit $$status

# A pair of sessions, the project's first, since the hand-off's session compares with its table
define handoff_sdc_check_rule
$(HANDOFF_SDC_CHECK)/$1_$2_$3.log:
	$(call HANDOFF_SDC_SESSION,$1,$2,$3) VIEW=project SDC=constraints/$1_$2.sdc TABLE=$(HANDOFF_SDC_CHECK)/$1_$2_$3.tsv \
	  WORK=$(HANDOFF_SDC_CHECK)/$1_$2_$3 $(CHECK_STA) scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_CHECK)/$1_$2_$3_project.log 2>&1; \
	$(call HANDOFF_SDC_SESSION,$1,$2,$3) VIEW=handoff SDC=$(HANDOFF_DIR)/$1_$2_$3.sdc TABLE=$(HANDOFF_SDC_CHECK)/$1_$2_$3.tsv \
	  WORK=$(HANDOFF_SDC_CHECK)/$1_$2_$3 $(CHECK_STA) scripts/check_handoff_sdc.tcl > $$@ 2>&1; \
	rm -rf $(HANDOFF_SDC_CHECK)/$1_$2_$3
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_check_rule,$(level),$(mode),$(corner))))))
