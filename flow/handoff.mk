# Hand-off to chip integration: views, netlists, parasitics, constraints and figures of the block

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# A level's results are named by their absolute paths while they exist, because the level's own rules
# would rebuild it for any changed source. Those rules only build what is missing.
handoff_input = $(if $(wildcard $1),$(abspath $1),$1)
HANDOFF_TOP_DB = $(call handoff_input,$(TOP_BUILD)/6_final.odb)
HANDOFF_TILE_DB = $(call handoff_input,$(TILE_BUILD)/6_final.odb)

HANDOFF_MODES = func scan_shift
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,ccal_top.gds ccal_top.lef ccal_top_slow.lib ccal_top_typ.lib ccal_top_fast.lib \
	ccal_top.v ccal_tile.v ccal_top.spef ccal_tile.spef $(foreach mode,$(HANDOFF_MODES),ccal_top_$(mode).sdc ccal_tile_$(mode).sdc) \
	power.txt ir/ccal_top_vdd.png ir/ccal_top_vss.png ir/ccal_tile_vdd.png ir/ccal_tile_vss.png \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),clock_tree/$(corner)_$(mode).log)))

.PHONY: handoff check-handoff

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && find . -type f ! -path './logs/*' ! -path './check/*' ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# GDS
# The top's stream fills the tile instances from the tile's GDS, so the block's GDS is handed over as
# it is once it is seen to hold the tile's layout.
$(HANDOFF_DIR)/ccal_top.gds: $(call handoff_input,$(TOP_BUILD)/6_final.gds) $(call handoff_input,$(TILE_BUILD)/6_final.gds) \
	flow/ccal_top/handoff_gds.py
	mkdir -p $(HANDOFF_LOGS)
	klayout -zz -r flow/ccal_top/handoff_gds.py -rd top=$(TOP_BUILD)/6_final.gds -rd tile=$(TILE_BUILD)/6_final.gds \
	  > $(HANDOFF_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	cp $(TOP_BUILD)/6_final.gds $@

# Abstract
$(HANDOFF_DIR)/ccal_top.lef: $(HANDOFF_TOP_DB) flow/ccal_top/abstract.tcl
	mkdir -p $(HANDOFF_LOGS)
	IN_DB=$(TOP_BUILD)/6_final.odb OUT_LEF=$@ $(OPENROAD_RUN) -log $(HANDOFF_LOGS)/lef.log flow/ccal_top/abstract.tcl

# Timing models, one corner a session, each with the tiles' view of its corner
$(HANDOFF_DIR)/ccal_top_slow.lib: $(call handoff_input,$(TILE_VIEWS)/ccal_tile_slow.lib)
$(HANDOFF_DIR)/ccal_top_typ.lib: $(call handoff_input,$(TILE_VIEWS)/ccal_tile_typ.lib)
$(HANDOFF_DIR)/ccal_top_fast.lib: $(call handoff_input,$(TILE_VIEWS)/ccal_tile_fast.lib)
$(HANDOFF_DIR)/ccal_top_%.lib: $(HANDOFF_TOP_DB) flow/ccal_top/timing_model.tcl flow/common/libraries.tcl constraints/ccal_top_func.sdc
	mkdir -p $(HANDOFF_LOGS)
	IN_DB=$(TOP_BUILD)/6_final.odb SPEF=$(TOP_BUILD)/6_final.spef TILE_VIEWS=$(TILE_VIEWS) VIEW=$* OUT_LIB=$@ \
	  $(OPENROAD_RUN) -log $(HANDOFF_LOGS)/lib_$*.log flow/ccal_top/timing_model.tcl

# Netlists and parasitics, which the final stage of each level writes with its database
$(HANDOFF_DIR)/ccal_top.v $(HANDOFF_DIR)/ccal_top.spef: $(HANDOFF_DIR)/ccal_top.%: $(HANDOFF_TOP_DB)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/6_final.$* $@

$(HANDOFF_DIR)/ccal_tile.v $(HANDOFF_DIR)/ccal_tile.spef: $(HANDOFF_DIR)/ccal_tile.%: $(HANDOFF_TILE_DB)
	mkdir -p $(@D)
	cp $(TILE_BUILD)/6_final.$* $@

# Constraints of each mode
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Self-test power from the sign-off runs of both levels
$(HANDOFF_DIR)/power.txt: $(CHECK_TILE_RUN)/report.json $(CHECK_TOP_RUN)/report.json scripts/power_figure.py
	mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/power_figure.py --tile $(CHECK_TILE_RUN)/report.json --top $(CHECK_TOP_RUN)/report.json > $@.part
	mv $@.part $@

# IR maps of both rails at both levels, each from 0 to its own worst drop
# The top is drawn at 1 pixel a micron and three times as high, since the strip is 13 times longer than high.
IR_MAP = mkdir -p $(@D) && $(CHECK_PYTHON) scripts/ir_map.py $< --out $@

$(HANDOFF_DIR)/ir/ccal_tile_vdd.png: $(CHECK_TILE_RUN)/ir/VDD.voltage.csv scripts/ir_map.py
	$(IR_MAP)

$(HANDOFF_DIR)/ir/ccal_tile_vss.png: $(CHECK_TILE_RUN)/ir/VSS.voltage.csv scripts/ir_map.py
	$(IR_MAP) --ground

$(HANDOFF_DIR)/ir/ccal_top_vdd.png: $(CHECK_TOP_RUN)/ir/VDD.voltage.csv scripts/ir_map.py
	$(IR_MAP) --pixels-per-um 1 --stretch-y 3

$(HANDOFF_DIR)/ir/ccal_top_vss.png: $(CHECK_TOP_RUN)/ir/VSS.voltage.csv scripts/ir_map.py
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
PARENT_DESIGN ?= tests/cases/handoff_parent.v
PARENT_SDC ?= tests/cases/handoff_parent.sdc
PARENT_BUDGETS ?= tests/cases/handoff_budgets.sdc
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_CHECK_RUN = CHECK_DIR=$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF_DIR) PARENT=$(PARENT_DESIGN) PARENT_SDC=$(PARENT_SDC) \
	BUDGETS=$(PARENT_BUDGETS) TOP_REPORT=$(CHECK_TOP_RUN)/report.json FLOW_HOME=$(FLOW_HOME)

check-handoff: $(addprefix $(HANDOFF_DIR)/,ccal_top.lef ccal_top_slow.lib ccal_top_typ.lib ccal_top_fast.lib)
	mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/*.tsv
	@status=0; for corner in SS TT FF; do \
	  echo "parent at $$corner, log $(HANDOFF_CHECK)/model_$$corner.log"; \
	  $(HANDOFF_CHECK_RUN) VIEW=model CORNER=$$corner $(OPENROAD_RUN) -log $(HANDOFF_CHECK)/model_$$corner.log \
	    scripts/check_handoff.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  |ccal_top|model)' $(HANDOFF_CHECK)/model_$$corner.log || \
	    { echo "FAIL parent at $$corner gave no result"; status=1; }; \
	done; \
	mode=func; for corner in $(HANDOFF_FLAT_CORNERS); do \
	  echo "flat block at $$corner, log $(HANDOFF_CHECK)/flat_$$corner.log"; \
	  $(HANDOFF_CHECK_RUN) $(FLAT_RUN) VIEW=flat WORK=$(HANDOFF_CHECK)/flat $(CHECK_STA) scripts/check_handoff.tcl \
	    > $(HANDOFF_CHECK)/flat_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  |flat)' $(HANDOFF_CHECK)/flat_$$corner.log || \
	    { echo "FAIL flat block at $$corner gave no result"; status=1; }; \
	done; exit $$status
