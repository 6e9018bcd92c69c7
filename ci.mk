# Landing check: functional checks of both levels, the tile through global placement, and the early sign-off runs,
# for the released block and the 48-column derivative side by side

SIGNOFF ?= signoff
CI_OUT = build/signoff
CI_VIEWS = build/ci/$(TILE_NAME)/views
CI_PLACED = $(TILE_BUILD)/3_1_global.odb
CI_BLOCKS = ccal ccal48

.PHONY: ci ci-block ci-function ci-tile-function ci-top-function ci-tile-coverage ci-top-coverage ci-layout ci-early ci-views

# Each block runs its groups side by side, each with its own log, and every group runs to its end, so one
# failure hides no other. The flow and the early runs share the tile's build folder, so they run in order.
ci:
	@mkdir -p build/ci; \
	for block in $(CI_BLOCKS); do \
	  ( $(MAKE) --no-print-directory BLOCK=$$block ci-block > build/ci/$$block.log 2>&1; echo $$? > build/ci/$$block.status ) & \
	done; wait; \
	failed=0; \
	for block in $(CI_BLOCKS); do \
	  echo "==== $$block"; cat build/ci/$$block.log; \
	  if [ "$$(cat build/ci/$$block.status 2>/dev/null)" != 0 ]; then failed=1; fi; \
	done; \
	test $$failed -eq 0

CI_LOGS = build/ci/$(BLOCK)/logs
CI_GROUPS = ci-tile-function ci-top-function ci-coverage ci-layout
CI_STEPS = ci-tile-function ci-top-function $(if $(CI_COVERAGE),ci-tile-coverage ci-top-coverage) ci-flow ci-early

ci-block:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.status; \
	for group in $(CI_GROUPS); do \
	  ( $(MAKE) --no-print-directory $$group > $(CI_LOGS)/$$group.log 2>&1 ) & \
	done; wait; \
	for group in $(CI_GROUPS); do echo "== $(BLOCK) $$group"; cat $(CI_LOGS)/$$group.log; done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $(BLOCK) $$step failed"; fi; \
	done; \
	echo "ci: $(BLOCK) $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A step's status is written whatever its outcome, and a missing status counts as a failure
CI_STATUS = status=$$?; echo $$status > $(CI_LOGS)/$@.status; exit $$status

ci-function: ci-tile-function ci-top-function

ci-tile-function:
	@mkdir -p $(CI_LOGS); $(SIGNOFF) run signoff/$(TILE_NAME).toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_$(TILE_NAME)_function; $(CI_STATUS)

ci-top-function:
	@mkdir -p $(CI_LOGS); $(SIGNOFF) run signoff/$(TOP_NAME).toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_$(TOP_NAME)_function; $(CI_STATUS)

# Coverage from a block's RTL freeze on
.PHONY: ci-coverage
ci-coverage:
	$(if $(CI_COVERAGE),-$(MAKE) --no-print-directory ci-tile-coverage)
	$(if $(CI_COVERAGE),-$(MAKE) --no-print-directory ci-top-coverage)

ci-tile-coverage:
	@mkdir -p $(CI_LOGS); $(SIGNOFF) run signoff/$(TILE_NAME).toml --only coverage --out $(CI_OUT)/ci_$(TILE_NAME)_coverage; $(CI_STATUS)

ci-top-coverage:
	@mkdir -p $(CI_LOGS); $(SIGNOFF) run signoff/$(TOP_NAME).toml --only coverage --out $(CI_OUT)/ci_$(TOP_NAME)_coverage; $(CI_STATUS)

ci-layout:
	-$(MAKE) --no-print-directory ci-flow-step
	-$(MAKE) --no-print-directory ci-early

.PHONY: ci-flow-step
ci-flow-step:
	@mkdir -p $(CI_LOGS); $(MAKE) --no-print-directory ci-flow; status=$$?; echo $$status > $(CI_LOGS)/ci-flow.status; exit $$status

# Views of the globally placed tile, enough for the top's synthesis and its constraint check
ci-views: $(CI_VIEWS)/$(TILE_NAME).lef $(CI_VIEWS)/$(TILE_NAME)_slow.lib $(CI_VIEWS)/$(TILE_NAME)_typ.lib $(CI_VIEWS)/$(TILE_NAME)_fast.lib

$(CI_VIEWS)/$(TILE_NAME).lef: $(CI_PLACED) flow/ccal_tile/abstract.tcl
	mkdir -p $(CI_VIEWS) $(TILE_LOGS)
	IN_DB=$< OUT_LEF=$@ $(OPENROAD_RUN) -log $(TILE_LOGS)/ci_views_lef.log flow/ccal_tile/abstract.tcl

$(CI_VIEWS)/$(TILE_NAME)_%.lib: $(CI_PLACED) flow/ccal_tile/timing_model.tcl flow/common/libraries.tcl constraints/$(TILE_NAME)_func.sdc
	mkdir -p $(CI_VIEWS) $(TILE_LOGS)
	IN_DB=$< OUT_LIB=$@ VIEW=$* $(OPENROAD_RUN) -log $(TILE_LOGS)/ci_views_$*.log flow/ccal_tile/timing_model.tcl

ci-early:
	@mkdir -p $(CI_LOGS); { $(MAKE) --no-print-directory ci-views && \
	  $(SIGNOFF) run signoff/$(TILE_NAME).toml --early $(CI_PLACED) --out $(CI_OUT)/ci_$(TILE_NAME)_early && \
	  $(MAKE) --no-print-directory synth-top TILE_VIEWS=$(CI_VIEWS) && \
	  $(SIGNOFF) run signoff/$(TOP_NAME).toml --early $(TOP_BUILD)/1_synth.v -D tile_views=$(CI_VIEWS) \
	    --out $(CI_OUT)/ci_$(TOP_NAME)_early; }; $(CI_STATUS)
