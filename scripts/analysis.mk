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

