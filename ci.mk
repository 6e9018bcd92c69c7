# Landing check: functional checks of both levels, the tile through global placement, and the early sign-off runs

SIGNOFF ?= signoff
CI_OUT = build/signoff
CI_VIEWS = build/ci/tile_views
CI_PLACED = $(TILE_BUILD)/3_1_global.odb

.PHONY: ci ci-function ci-tile-function ci-top-function ci-tile-coverage ci-top-coverage ci-layout ci-early ci-views

# Four groups run side by side, each with its own log, and every group runs to its end, so one failure
# hides no other. The flow and the early runs share the tile's build folder, so they run in order.
CI_LOGS = build/ci/logs
CI_GROUPS = ci-tile-function ci-top-function ci-coverage ci-layout
CI_STEPS = ci-tile-function ci-top-function ci-tile-coverage ci-top-coverage ci-flow ci-early

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.status; \
	for group in $(CI_GROUPS); do \
	  ( $(MAKE) --no-print-directory $$group > $(CI_LOGS)/$$group.log 2>&1 ) & \
	done; wait; \
	for group in $(CI_GROUPS); do echo "== $$group"; cat $(CI_LOGS)/$$group.log; done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A step's status is written whatever its outcome, and a missing status counts as a failure
CI_STATUS = status=$$?; echo $$status > $(CI_LOGS)/$@.status; exit $$status

ci-function: ci-tile-function ci-top-function

ci-tile-function:
	@mkdir -p $(CI_LOGS); $(SIGNOFF) run signoff/ccal_tile.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_tile_function; $(CI_STATUS)

ci-top-function:
	@mkdir -p $(CI_LOGS); $(SIGNOFF) run signoff/ccal_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_top_function; $(CI_STATUS)

# Coverage from RTL freeze on
.PHONY: ci-coverage
ci-coverage:
	-$(MAKE) --no-print-directory ci-tile-coverage
	-$(MAKE) --no-print-directory ci-top-coverage

ci-tile-coverage:
	@mkdir -p $(CI_LOGS); $(SIGNOFF) run signoff/ccal_tile.toml --only coverage --out $(CI_OUT)/ci_tile_coverage; $(CI_STATUS)

ci-top-coverage:
	@mkdir -p $(CI_LOGS); $(SIGNOFF) run signoff/ccal_top.toml --only coverage --out $(CI_OUT)/ci_top_coverage; $(CI_STATUS)

ci-layout:
	-$(MAKE) --no-print-directory ci-flow-step
	-$(MAKE) --no-print-directory ci-early

.PHONY: ci-flow-step
ci-flow-step:
	@mkdir -p $(CI_LOGS); $(MAKE) --no-print-directory ci-flow; status=$$?; echo $$status > $(CI_LOGS)/ci-flow.status; exit $$status

# Views of the globally placed tile, enough for the top's synthesis and its constraint check
ci-views: $(CI_VIEWS)/ccal_tile.lef $(CI_VIEWS)/ccal_tile_slow.lib $(CI_VIEWS)/ccal_tile_typ.lib $(CI_VIEWS)/ccal_tile_fast.lib

$(CI_VIEWS)/ccal_tile.lef: $(CI_PLACED) flow/ccal_tile/abstract.tcl
	mkdir -p $(CI_VIEWS) $(TILE_LOGS)
	IN_DB=$< OUT_LEF=$@ $(OPENROAD_RUN) -log $(TILE_LOGS)/ci_views_lef.log flow/ccal_tile/abstract.tcl

$(CI_VIEWS)/ccal_tile_%.lib: $(CI_PLACED) flow/ccal_tile/timing_model.tcl flow/common/libraries.tcl constraints/ccal_tile_func.sdc
	mkdir -p $(CI_VIEWS) $(TILE_LOGS)
	IN_DB=$< OUT_LIB=$@ VIEW=$* $(OPENROAD_RUN) -log $(TILE_LOGS)/ci_views_$*.log flow/ccal_tile/timing_model.tcl

ci-early:
	@mkdir -p $(CI_LOGS); { $(MAKE) --no-print-directory ci-views && \
	  $(SIGNOFF) run signoff/ccal_tile.toml --early $(CI_PLACED) --out $(CI_OUT)/ci_tile_early && \
	  $(MAKE) --no-print-directory synth-top TILE_VIEWS=$(CI_VIEWS) && \
	  $(SIGNOFF) run signoff/ccal_top.toml --early build/ccal_top/1_synth.v -D tile_views=$(CI_VIEWS) \
	    --out $(CI_OUT)/ci_top_early; }; $(CI_STATUS)
