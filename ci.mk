# Landing check: functional checks of both levels, the tile through global placement, and the early sign-off runs

SIGNOFF ?= signoff
CI_OUT = build/signoff
CI_VIEWS = build/ci/tile_views
CI_PLACED = $(TILE_BUILD)/3_1_global.odb

.PHONY: ci ci-function ci-tile-function ci-top-function ci-early ci-views

CI_STEPS = ci-tile-function ci-top-function ci-flow ci-early

# Every step runs, so one failure does not hide the next, and the last line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: ci-tile-function ci-top-function

ci-tile-function:
	$(SIGNOFF) run signoff/ccal_tile.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_tile_function

ci-top-function:
	$(SIGNOFF) run signoff/ccal_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_top_function

# Views of the globally placed tile, enough for the top's synthesis and its constraint check
ci-views: $(CI_VIEWS)/ccal_tile.lef $(CI_VIEWS)/ccal_tile_slow.lib $(CI_VIEWS)/ccal_tile_typ.lib $(CI_VIEWS)/ccal_tile_fast.lib

$(CI_VIEWS)/ccal_tile.lef: $(CI_PLACED) flow/ccal_tile/abstract.tcl
	mkdir -p $(CI_VIEWS) $(TILE_LOGS)
	IN_DB=$< OUT_LEF=$@ $(OPENROAD_RUN) -log $(TILE_LOGS)/ci_views_lef.log flow/ccal_tile/abstract.tcl

$(CI_VIEWS)/ccal_tile_%.lib: $(CI_PLACED) flow/ccal_tile/timing_model.tcl flow/common/libraries.tcl constraints/ccal_tile_func.sdc
	mkdir -p $(CI_VIEWS) $(TILE_LOGS)
	IN_DB=$< OUT_LIB=$@ VIEW=$* $(OPENROAD_RUN) -log $(TILE_LOGS)/ci_views_$*.log flow/ccal_tile/timing_model.tcl

ci-early: ci-views
	$(SIGNOFF) run signoff/ccal_tile.toml --early $(CI_PLACED) --out $(CI_OUT)/ci_tile_early
	$(MAKE) --no-print-directory synth-top TILE_VIEWS=$(CI_VIEWS)
	$(SIGNOFF) run signoff/ccal_top.toml --early build/ccal_top/1_synth.v -D tile_views=$(CI_VIEWS) --out $(CI_OUT)/ci_top_early
