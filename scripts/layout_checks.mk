FLOW_BUILD ?= build/corvus_rpe
LAYOUT_BUILD ?= build/own/layout
LAYOUT_CASES = $(LAYOUT_BUILD)/cases
LAYOUT_THREADS = 2
KLAYOUT_TECH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

# INPUTS
# None of them is a prerequisite, so that a missing input fails its check instead of starting
# the flow.
UTILIZATION_DB ?= $(FLOW_BUILD)/pdn.odb
CLOCK_DB ?= $(FLOW_BUILD)/final.odb
# One extraction for each corner, named PREFIX_CORNER.spef.
CLOCK_SPEF ?= $(CLOSE_LAST)
CLOCK_SDC ?= constraints/corvus_rpe.func.sdc
CLOCK_CONSTRAINTS ?= $(wildcard constraints/*.sdc constraints/*.tcl)
TM2_GDS ?= $(FLOW_BUILD)/final.gds
DIODE_DB ?= $(FLOW_BUILD)/final.odb
ANTENNA_GDS ?= $(FLOW_BUILD)/final.gds

# LIMITS
UTILIZATION_TARGET = 56
UTILIZATION_TOLERANCE = 1
CLOCK_DEVIATION_LIMIT_NS = 0.3
# A macro input's diode lies in the rows beyond the 20 um halo, facing the pin. An SRAM input's
# own metal takes up to 82.4 of the antenna rule's 200 (its LEF), which leaves
# (200 - 82.4) x 0.20085 / 0.2 = 118 um of 0.2 um wire over its 0.20085 um2 gate. A diode within
# half of that, measured along x plus y, leaves room for the wire that joins it to the pin to run
# its length twice, on two layers or with a detour.
DIODE_DISTANCE_UM = 59
# The stricter antenna reading lets a metal ratio up to 220 stand (scripts/antenna_gds.py).
ANTENNA_TOLERATED = 220
ANTENNA_THREADS = 4

# CHECK COMMANDS
run_utilization = UTILIZATION_DB=$(1) UTILIZATION_REPORT=$(2) \
  UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
  openroad -exit -no_init -threads $(LAYOUT_THREADS) scripts/utilization.tcl

# The flow's repair stages leave scan_en and scan_mode free, and this check needs them held as in
# func mode.
run_clocks = env -u SCAN_INPUTS_FREE CLOCK_DB=$(1) CLOCK_SPEF=$(2) CLOCK_SDC=$(CLOCK_SDC) \
  CLOCK_REPORT=$(3) CLOCK_DEVIATION_LIMIT_NS=$(CLOCK_DEVIATION_LIMIT_NS) \
  openroad -exit -no_init -threads $(LAYOUT_THREADS) scripts/clock_skew.tcl

# Clock slew is not measured by a script of ours, which is enough only while no SDC limits it on
# clock paths.
run_clock_slew_scope = if grep -n -E '^\s*set_max_transition\b.*-clock_path' $(1); then \
  echo "clock_slew: FAIL the constraints limit slew on clock paths, and no clock slew measurement exists"; \
  exit 1; fi; echo "clock_slew: PASS no constraint limits slew on clock paths"

run_tm2 = TM2_GDS=$(1) TM2_REPORT=$(2) TM2_TOP=$(DESIGN_NAME) KLAYOUT_TECH=$(KLAYOUT_TECH) \
  $(PYTHON_EXE) scripts/tm2.py

run_macro_diodes = DIODE_DB=$(1) DIODE_REPORT=$(2) DIODE_DISTANCE_UM=$(DIODE_DISTANCE_UM) \
  openroad -exit -no_init -threads $(LAYOUT_THREADS) scripts/macro_diodes.tcl

run_antenna_gds = ANTENNA_GDS=$(1) ANTENNA_REPORT=$(2) ANTENNA_TOP=$(3) ANTENNA_THREADS=$(ANTENNA_THREADS) \
  ANTENNA_TOLERATED=$(ANTENNA_TOLERATED) KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) scripts/antenna_gds.py

# A check passes only with a zero exit and its own PASS line, so that a crash never counts.
define layout_check
mkdir -p $(LAYOUT_BUILD)
( $(2) ) > $(LAYOUT_BUILD)/$(1).log 2>&1; status=$$?; cat $(LAYOUT_BUILD)/$(1).log; \
  test $$status -eq 0 && grep -q "^$(3): PASS" $(LAYOUT_BUILD)/$(1).log
endef

# A bad case passes only when its check fails and names the expected reason.
define layout_bad_case
( $(2) ) > $(LAYOUT_CASES)/$(1).log 2>&1; \
if [ $$? -eq 0 ]; then echo "layout-checks-bad: $(1) passed, but it must fail"; exit 1; fi; \
if ! grep -q "FAIL.*$(3)" $(LAYOUT_CASES)/$(1).log; then \
  echo "layout-checks-bad: $(1) failed without naming '$(3)'"; tail -n 5 $(LAYOUT_CASES)/$(1).log; exit 1; fi; \
echo "layout-checks-bad: $(1) failed as expected: $$(grep -m 1 "FAIL.*$(3)" $(LAYOUT_CASES)/$(1).log)"
endef

layout_expected = $$(sed -n 's/^\# expect: //p' tests/cases/$(1))

# CHECKS
.PHONY: layout-checks check-utilization check-clocks check-tm2 check-macro-diodes check-antenna-gds \
  layout-checks-bad

layout-checks: check-utilization check-clocks check-tm2 check-macro-diodes check-antenna-gds

check-utilization:
	$(call layout_check,utilization,$(call run_utilization,$(UTILIZATION_DB),$(LAYOUT_BUILD)/utilization.rpt),utilization)

check-clocks:
	$(call layout_check,clock_slew,$(call run_clock_slew_scope,$(CLOCK_CONSTRAINTS)),clock_slew)
	$(call layout_check,clocks,$(call run_clocks,$(CLOCK_DB),$(CLOCK_SPEF),$(LAYOUT_BUILD)/clocks.rpt),clock_skew)

check-tm2:
	$(call layout_check,tm2,$(call run_tm2,$(TM2_GDS),$(LAYOUT_BUILD)/tm2.rpt),tm2)

check-macro-diodes:
	$(call layout_check,macro_diodes,$(call run_macro_diodes,$(DIODE_DB),$(LAYOUT_BUILD)/macro_diodes.rpt),macro_diodes)

# The deck's own files land in a folder of their own.
check-antenna-gds:
	$(call layout_check,antenna_gds,$(call run_antenna_gds,$(ANTENNA_GDS),$(LAYOUT_BUILD)/antenna/antenna_gds.rpt,$(DESIGN_NAME)),antenna_gds)

# NEGATIVE CASES
# Each bad input is made from the good one by a generator in tests/cases, or is a missing file.
layout-checks-bad:
	rm -rf $(LAYOUT_CASES)
	mkdir -p $(LAYOUT_CASES)
	@$(call layout_bad_case,utilization_missing,$(call run_utilization,$(LAYOUT_CASES)/absent.odb,$(LAYOUT_CASES)/utilization_missing.rpt),is missing)
	CASE_INPUT=$(UTILIZATION_DB) CASE_OUTPUT=$(LAYOUT_CASES)/utilization_wide_core.odb \
	  openroad -exit -no_init -threads $(LAYOUT_THREADS) tests/cases/utilization_wide_core.tcl
	@$(call layout_bad_case,utilization_wide_core,$(call run_utilization,$(LAYOUT_CASES)/utilization_wide_core.odb,$(LAYOUT_CASES)/utilization_wide_core.rpt),$(call layout_expected,utilization_wide_core.tcl))
	@$(call layout_bad_case,clocks_slew_limit,$(call run_clock_slew_scope,tests/cases/clocks_slew_limit.sdc),$(call layout_expected,clocks_slew_limit.sdc))
	@$(call layout_bad_case,clocks_missing,$(call run_clocks,$(CLOCK_DB),$(LAYOUT_CASES)/absent.spef,$(LAYOUT_CASES)/clocks_missing.rpt),is missing)
	CASE_INPUT=$(CLOCK_DB) CASE_OUTPUT=$(LAYOUT_CASES)/clocks_late_leaf.odb \
	  openroad -exit -no_init -threads $(LAYOUT_THREADS) tests/cases/clocks_late_leaf.tcl
	@$(call layout_bad_case,clocks_late_leaf,$(call run_clocks,$(LAYOUT_CASES)/clocks_late_leaf.odb,$(CLOCK_SPEF),$(LAYOUT_CASES)/clocks_late_leaf.rpt),$(call layout_expected,clocks_late_leaf.tcl))
	@$(call layout_bad_case,tm2_missing,$(call run_tm2,$(LAYOUT_CASES)/absent.gds,$(LAYOUT_CASES)/tm2_missing.rpt),is missing)
	CASE_INPUT=$(TM2_GDS) CASE_OUTPUT=$(LAYOUT_CASES)/tm2_box.gds TM2_TOP=$(DESIGN_NAME) \
	  KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) tests/cases/tm2_box.py
	@$(call layout_bad_case,tm2_box,$(call run_tm2,$(LAYOUT_CASES)/tm2_box.gds,$(LAYOUT_CASES)/tm2_box.rpt),$(call layout_expected,tm2_box.py))
	CASE_INPUT=$(TM2_GDS) CASE_OUTPUT=$(LAYOUT_CASES)/tm2_close_straps.gds TM2_TOP=$(DESIGN_NAME) \
	  KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) tests/cases/tm2_close_straps.py
	@$(call layout_bad_case,tm2_close_straps,$(call run_tm2,$(LAYOUT_CASES)/tm2_close_straps.gds,$(LAYOUT_CASES)/tm2_close_straps.rpt),$(call layout_expected,tm2_close_straps.py))
	@$(call layout_bad_case,macro_diodes_missing,$(call run_macro_diodes,$(LAYOUT_CASES)/absent.odb,$(LAYOUT_CASES)/macro_diodes_missing.rpt),is missing)
	CASE_INPUT=$(DIODE_DB) CASE_OUTPUT=$(LAYOUT_CASES)/macro_diodes_lost.odb \
	  openroad -exit -no_init -threads $(LAYOUT_THREADS) tests/cases/macro_diodes_lost.tcl
	@$(call layout_bad_case,macro_diodes_lost,$(call run_macro_diodes,$(LAYOUT_CASES)/macro_diodes_lost.odb,$(LAYOUT_CASES)/macro_diodes_lost.rpt),$(call layout_expected,macro_diodes_lost.tcl))
	@$(call layout_bad_case,antenna_gds_missing,$(call run_antenna_gds,$(LAYOUT_CASES)/absent.gds,$(LAYOUT_CASES)/antenna_missing/antenna_gds.rpt,$(DESIGN_NAME)),is missing)
	CASE_TOP=antenna_case CASE_OUTPUT=$(LAYOUT_CASES)/antenna_long_wire.gds $(PYTHON_EXE) tests/cases/antenna_long_wire.py
	@$(call layout_bad_case,antenna_long_wire,$(call run_antenna_gds,$(LAYOUT_CASES)/antenna_long_wire.gds,$(LAYOUT_CASES)/antenna_long_wire/antenna_gds.rpt,antenna_case),$(call layout_expected,antenna_long_wire.py))
	rm -f $(LAYOUT_CASES)/*.odb $(LAYOUT_CASES)/*.gds
	@echo "layout-checks-bad: every case failed for its expected reason"
