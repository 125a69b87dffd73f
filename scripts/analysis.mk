FLOW_BUILD ?= build/corvus_rpe

# SETUP ENDPOINTS BY SLACK
# Any build folder with a final database and its slow extraction, or any database and slow
# extraction named by SLACK_DB and SLACK_SPEF. The 107 MHz column keeps the setup uncertainty of
# the base period, as the ECO revision does.
SLACK_BUILD ?= $(FLOW_BUILD)
SLACK_OUT ?= $(SLACK_BUILD)/reports
SLACK_SDC ?= constraints/corvus_rpe.func.sdc
SLACK_THREADS ?= 2
BASE_PERIOD_NS = 9.709
ECO_PERIOD_NS = 9.346
SLACK_DB ?= $(SLACK_BUILD)/final.odb
SLACK_SPEF ?= $(SLACK_BUILD)/close$(lastword $(CLOSE_ROUNDS))_slow.spef

run_endpoint_slack = env -u SCAN_INPUTS_FREE -u CORE_PERIOD_NS -u UNCERTAINTY_PERIOD_NS $(1) \
  SLACK_DB=$(SLACK_DB) SLACK_SPEF=$(SLACK_SPEF) SLACK_SDC=$(SLACK_SDC) \
  SLACK_REPORT=$(2) openroad -exit -no_init -threads $(SLACK_THREADS) scripts/endpoint_slack.tcl

.PHONY: endpoint-slack

endpoint-slack:
	$(call run_endpoint_slack,,$(SLACK_OUT)/endpoint_slack_base.rpt)
	$(call run_endpoint_slack,CORE_PERIOD_NS=$(ECO_PERIOD_NS) UNCERTAINTY_PERIOD_NS=$(BASE_PERIOD_NS),$(SLACK_OUT)/endpoint_slack_eco.rpt)
	cat $(SLACK_OUT)/endpoint_slack_base.rpt $(SLACK_OUT)/endpoint_slack_eco.rpt

# CLOCK LEAVES ABOVE THE MEAN
# Any build folder with a final database and an extraction for each corner, named PREFIX_CORNER.spef.
# With LEAVES_SPEF empty, the database's global routes are read instead.
LEAVES_BUILD ?= $(FLOW_BUILD)
LEAVES_DB ?= $(LEAVES_BUILD)/final.odb
LEAVES_SPEF ?= $(LEAVES_BUILD)/close$(lastword $(CLOSE_ROUNDS))
LEAVES_OUT ?= $(LEAVES_BUILD)/reports

.PHONY: clock-leaves

clock-leaves:
	mkdir -p $(LEAVES_OUT)
	env -u SCAN_INPUTS_FREE CLOCK_DB=$(LEAVES_DB) CLOCK_SPEF=$(LEAVES_SPEF) \
	  CLOCK_SDC=$(SLACK_SDC) CLOCK_REPORT=$(LEAVES_OUT)/clock_leaves.rpt \
	  openroad -exit -no_init -threads $(SLACK_THREADS) scripts/clock_leaves.tcl

# EXTRACTION SPREAD
# Capacitance of every driver and slew of every pin at each corner, on the flow's extraction and
# on sign-off's, for one final database.
SPREAD_BUILD ?= $(FLOW_BUILD)
SPREAD_SIGNOFF ?= build/signoff/corvus_rpe
SPREAD_OUT ?= $(SPREAD_BUILD)/reports/spread
SPREAD_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

run_spread = env -u SCAN_INPUTS_FREE SPREAD_CORNER=$(1) SPREAD_DB=$(SPREAD_BUILD)/final.odb SPREAD_SPEF=$(2) \
  SPREAD_SDC=$(SLACK_SDC) SPREAD_OUTPUT=$(SPREAD_OUT)/$(3)_$(1).tsv \
  openroad -exit -no_init -threads 1 -log $(SPREAD_OUT)/$(3)_$(1).log scripts/electrical_spread.tcl

.PHONY: electrical-spread

electrical-spread:
	rm -rf $(SPREAD_OUT)
	mkdir -p $(SPREAD_OUT)
	$(foreach corner,$(SPREAD_CORNERS),$(call run_spread,$(firstword $(subst _, ,$(corner))),$(SPREAD_BUILD)/close$(lastword $(CLOSE_ROUNDS))_$(firstword $(subst _, ,$(corner))).spef,flow) & \
	  $(call run_spread,$(firstword $(subst _, ,$(corner))),$(SPREAD_SIGNOFF)/parasitics/$(corner).spef,signoff) & ) wait
	for file in $(foreach corner,slow typ fast,$(SPREAD_OUT)/flow_$(corner).tsv $(SPREAD_OUT)/signoff_$(corner).tsv); do \
	  test -s $$file || { echo "electrical_spread: FAIL $$file is missing"; exit 1; }; done
	python3 scripts/electrical_spread.py $(SPREAD_OUT) slow typ fast > $(SPREAD_OUT)/electrical_spread.rpt
	cat $(SPREAD_OUT)/electrical_spread.rpt

# MACRO CLOCK AND HOLD
# Any database with an extraction for the slow and fast corners, named PREFIX_CORNER.spef. With
# MACRO_SPEF empty the database's own global routes are timed.
MACRO_BUILD ?= $(FLOW_BUILD)
MACRO_DB ?= $(MACRO_BUILD)/final.odb
MACRO_SPEF ?= $(MACRO_BUILD)/close$(lastword $(CLOSE_ROUNDS))
MACRO_OUT ?= $(MACRO_BUILD)/reports
MACRO_HOLD_MIN ?= 0

# Both scripts load the design with the flow's own loader, at the slow and fast corners only, and
# read the base period unless a recipe names another.
report_session = env -u SCAN_INPUTS_FREE -u CORE_PERIOD_NS -u UNCERTAINTY_PERIOD_NS SDC_FILE=$(SLACK_SDC) \
  CORNERS="slow fast" FLOW_THREADS=$(SLACK_THREADS)

.PHONY: macro-clock

# Both a zero exit and the PASS line are needed, so that a crash never passes.
macro-clock:
	mkdir -p $(MACRO_OUT)
	$(report_session) STAGE_INPUT=$(MACRO_DB) MACRO_SPEF=$(MACRO_SPEF) MACRO_HOLD_MIN=$(MACRO_HOLD_MIN) \
	  MACRO_REPORT=$(MACRO_OUT)/macro_clock.rpt \
	  openroad -exit -no_init -threads $(SLACK_THREADS) scripts/macro_clock.tcl > $(MACRO_OUT)/macro_clock.log 2>&1; \
	  status=$$?; cat $(MACRO_OUT)/macro_clock.log; \
	  test $$status -eq 0 && grep -q '^macro_clock: PASS' $(MACRO_OUT)/macro_clock.log

# CLOCK GATE ENABLES
# Gates with their copies, the registers below them and the setup slack at their enables, at
# both periods, on the same kinds of input as macro-clock.
GATES_BUILD ?= $(FLOW_BUILD)
GATES_DB ?= $(GATES_BUILD)/final.odb
GATES_SPEF ?= $(GATES_BUILD)/close$(lastword $(CLOSE_ROUNDS))
GATES_OUT ?= $(GATES_BUILD)/reports

run_gate_enables = $(report_session) $(1) \
  STAGE_INPUT=$(GATES_DB) GATES_SPEF=$(GATES_SPEF) GATES_REPORT=$(2) \
  openroad -exit -no_init -threads $(SLACK_THREADS) scripts/gate_enables.tcl

.PHONY: gate-enables

gate-enables:
	mkdir -p $(GATES_OUT)
	$(call run_gate_enables,,$(GATES_OUT)/gate_enables_base.rpt)
	$(call run_gate_enables,CORE_PERIOD_NS=$(ECO_PERIOD_NS) UNCERTAINTY_PERIOD_NS=$(BASE_PERIOD_NS),$(GATES_OUT)/gate_enables_eco.rpt)

# CELLS BY STAGE
# Standard cells and hold buffers (named hold*, in any module) in each stage's database of one build folder.
CELLS_BUILD ?= $(FLOW_BUILD)
CELLS_STAGES ?= cts grt eco close$(lastword $(CLOSE_ROUNDS)) final

.PHONY: stage-cells

stage-cells:
	@for stage in $(CELLS_STAGES); do \
	  test -f $(CELLS_BUILD)/$$stage.odb || { echo "stage_cells: FAIL no $(CELLS_BUILD)/$$stage.odb"; exit 1; }; \
	  STAGE_DB=$(CELLS_BUILD)/$$stage.odb openroad -exit -no_init scripts/stage_cells.tcl | grep '^stage_cells:' || exit 1; \
	done

# CLOCK NETS PICTURE
# One line from each clock driver to each of its loads over the macro outlines, coloured by the
# driver's kind: trunk red, region roots and trees orange, macro branch blue, group drivers
# purple, leaves green, the rest grey.
PICTURE_DB ?= $(FLOW_BUILD)/final.odb
PICTURE_OUT ?= $(FLOW_BUILD)/reports/clock_nets

.PHONY: clock-picture

clock-picture:
	test -f $(PICTURE_DB)
	CLOCK_DB=$(PICTURE_DB) CLOCK_PICTURE=$(PICTURE_OUT) openroad -exit -no_init scripts/clock_picture.tcl
	test -s $(PICTURE_OUT).png

# TRUNK
# The second tree's root arrivals, trunk stage loads and routed lengths by layer, and each root at
# the trim's sizes of its last stage, on one routed database and its extraction.
TRUNK_DB ?= $(FLOW_BUILD)/route.odb
TRUNK_SPEF ?= $(ROUTE_RC)
TRUNK_REPORT ?= $(FLOW_BUILD)/reports/trunk.rpt

.PHONY: trunk-report

trunk-report:
	env -u SCAN_INPUTS_FREE STAGE_INPUT=$(TRUNK_DB) TRUNK_SPEF=$(TRUNK_SPEF) TRUNK_REPORT=$(TRUNK_REPORT) \
	  openroad -exit -no_init -threads $(SLACK_THREADS) scripts/trunk_report.tcl
	test -s $(TRUNK_REPORT)


# PATHS BETWEEN REGIONS
# Failing setup paths at slow and hold paths at fast between registers below different region
# roots, with both roots' arrivals and whether the miss is laid at the roots, on any database
# with a slow and fast extraction named PREFIX_CORNER.spef. REGION_PERIOD_NS sets the period;
# below the base period the setup uncertainty stays the base's, as in the 107 MHz revision.
REGION_BUILD ?= $(FLOW_BUILD)
REGION_DB ?= $(REGION_BUILD)/final.odb
REGION_SPEF ?= $(REGION_BUILD)/close$(lastword $(CLOSE_ROUNDS))
REGION_PERIOD_NS ?= $(ECO_PERIOD_NS)
REGION_OUT ?= $(REGION_BUILD)/reports
REGION_PATHS ?= 20

.PHONY: region-paths

region-paths:
	mkdir -p $(REGION_OUT)
	$(report_session) CORE_PERIOD_NS=$(REGION_PERIOD_NS) UNCERTAINTY_PERIOD_NS=$(BASE_PERIOD_NS) \
	  STAGE_INPUT=$(REGION_DB) REGION_SPEF=$(REGION_SPEF) REGION_PATHS=$(REGION_PATHS) \
	  REGION_REPORT=$(REGION_OUT)/region_paths_$(REGION_PERIOD_NS).rpt \
	  openroad -exit -no_init -threads $(SLACK_THREADS) scripts/region_paths.tcl > $(REGION_OUT)/region_paths.log 2>&1; \
	  status=$$?; cat $(REGION_OUT)/region_paths.log; \
	  test $$status -eq 0 && grep -q '^region_paths: report written' $(REGION_OUT)/region_paths.log
