FLOW_BUILD ?= build/corvus_rpe

# SETUP ENDPOINTS BY SLACK
# Any build folder with a final database and its slow extraction. The 107 MHz column keeps the
# setup uncertainty of the base period, as the ECO revision does.
SLACK_BUILD ?= $(FLOW_BUILD)
SLACK_OUT ?= $(SLACK_BUILD)/reports
SLACK_SDC ?= constraints/corvus_rpe.func.sdc
SLACK_THREADS ?= 2
BASE_PERIOD_NS = 9.709
ECO_PERIOD_NS = 9.346

run_endpoint_slack = env -u SCAN_INPUTS_FREE -u CORE_PERIOD_NS -u UNCERTAINTY_PERIOD_NS $(1) \
  SLACK_DB=$(SLACK_BUILD)/final.odb SLACK_SPEF=$(SLACK_BUILD)/close$(lastword $(CLOSE_ROUNDS))_slow.spef SLACK_SDC=$(SLACK_SDC) \
  SLACK_REPORT=$(2) openroad -exit -no_init -threads $(SLACK_THREADS) scripts/endpoint_slack.tcl

.PHONY: endpoint-slack

endpoint-slack:
	$(call run_endpoint_slack,,$(SLACK_OUT)/endpoint_slack_base.rpt)
	$(call run_endpoint_slack,CORE_PERIOD_NS=$(ECO_PERIOD_NS) UNCERTAINTY_PERIOD_NS=$(BASE_PERIOD_NS),$(SLACK_OUT)/endpoint_slack_eco.rpt)
	cat $(SLACK_OUT)/endpoint_slack_base.rpt $(SLACK_OUT)/endpoint_slack_eco.rpt

# CLOCK LEAVES ABOVE THE MEAN
# Any build folder with a final database and an extraction for each corner, named PREFIX_CORNER.spef.
LEAVES_BUILD ?= $(FLOW_BUILD)
LEAVES_SPEF ?= $(LEAVES_BUILD)/close$(lastword $(CLOSE_ROUNDS))
LEAVES_OUT ?= $(LEAVES_BUILD)/reports

.PHONY: clock-leaves

clock-leaves:
	mkdir -p $(LEAVES_OUT)
	env -u SCAN_INPUTS_FREE CLOCK_DB=$(LEAVES_BUILD)/final.odb CLOCK_SPEF=$(LEAVES_SPEF) \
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
