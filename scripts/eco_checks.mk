# INPUTS
# The supply wiring of the revision's final database against the base's, which the sign-off
# command's frozen table cannot name on the layers that signal wires share.
FROZEN_GRID_BASE ?= $(ECO_BASE)/final.odb
FROZEN_GRID_REVISION ?= $(ECO_BUILD)/final.odb

run_frozen_grid = FROZEN_GRID_BASE=$(1) FROZEN_GRID_REVISION=$(2) FROZEN_GRID_REPORT=$(3) \
  openroad -exit -no_init -threads $(LAYOUT_THREADS) scripts/frozen_grid.tcl

# CHECKS
.PHONY: check-frozen-grid check-frozen-grid-bad

check-frozen-grid:
	$(call layout_check,frozen_grid,$(call run_frozen_grid,$(FROZEN_GRID_BASE),$(FROZEN_GRID_REVISION),$(LAYOUT_BUILD)/frozen_grid.rpt),frozen_grid)

# NEGATIVE CASES
check-frozen-grid-bad:
	mkdir -p $(LAYOUT_CASES)
	@$(call layout_bad_case,frozen_grid_missing,$(call run_frozen_grid,$(FROZEN_GRID_BASE),$(LAYOUT_CASES)/absent.odb,$(LAYOUT_CASES)/frozen_grid_missing.rpt),is missing)
	CASE_INPUT=$(FROZEN_GRID_REVISION) CASE_OUTPUT=$(LAYOUT_CASES)/frozen_grid_moved_strap.odb \
	  openroad -exit -no_init -threads $(LAYOUT_THREADS) tests/cases/frozen_grid_moved_strap.tcl
	@$(call layout_bad_case,frozen_grid_moved_strap,$(call run_frozen_grid,$(FROZEN_GRID_BASE),$(LAYOUT_CASES)/frozen_grid_moved_strap.odb,$(LAYOUT_CASES)/frozen_grid_moved_strap.rpt),$(call layout_expected,frozen_grid_moved_strap.tcl))
	rm -f $(LAYOUT_CASES)/frozen_grid_*.odb
	@echo "check-frozen-grid-bad: every case failed for its expected reason"
