FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_BUILD ?= build/corvus_rpe
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

include flow/config.mk

export PLATFORM_DIR
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export FLOW_THREADS
export REPORT_DIR = $(FLOW_BUILD)/reports

ORFS_WORK = $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_NETLIST = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
SYNTH_NETLIST = $(FLOW_BUILD)/synth.v
FLOORPLAN_DB = $(FLOW_BUILD)/floorplan.odb
PDN_DB = $(FLOW_BUILD)/pdn.odb
PLACE_DB = $(FLOW_BUILD)/place.odb
GLOBAL_DB = $(FLOW_BUILD)/ci/gpl.odb
CHECK_DB ?= $(GLOBAL_DB)
CONSTRAINTS = $(SDC_FILE) constraints/corvus_rpe.common.tcl

# STAGE INPUTS
# A checkout is laid anew with fresh dates, so each stage depends on a stamp of its inputs'
# content, which is rewritten only when that content changes.
stamp = $(shell mkdir -p $(FLOW_BUILD)/stamps; \
  sum=$$(cat $(2) | sha256sum); file=$(FLOW_BUILD)/stamps/$(1); \
  [ -f $$file ] && [ "$$(cat $$file)" = "$$sum" ] || echo "$$sum" > $$file; echo $$file)

# STAGE RUNNER
define run_stage
mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR) $(dir $(2))
STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) \
  -log $(FLOW_BUILD)/logs/$(notdir $(2)).log $(3)
test -f $(2)
endef

# A name in the constraints that matches nothing must stop the flow, and OpenSTA only warns.
define no_unmatched_names
! grep -E "STA-[0-9]+\].* not found" $(FLOW_BUILD)/logs/$(notdir $(1)).log
endef

# The repair steps see scan_en and scan_mode free, so that both trees are buffered.
$(FLOORPLAN_DB) $(PDN_DB) $(PLACE_DB) $(GLOBAL_DB): export SCAN_INPUTS_FREE = 1

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,synth,$(VERILOG_FILES) $(CONSTRAINTS) flow/config.mk)
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) $(ORFS_NETLIST)
	cp $(ORFS_NETLIST) $@

# FLOORPLAN, SCAN CELLS AND POWER GRID
.PHONY: floorplan
floorplan: $(PDN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(call stamp,floorplan,flow/config.mk flow/floorplan.tcl flow/scan.tcl flow/load.tcl $(CONSTRAINTS))
	rm -f $@
	$(call run_stage,$<,$@,flow/floorplan.tcl)
	$(call no_unmatched_names,$@)

$(PDN_DB): $(FLOORPLAN_DB) $(call stamp,pdn,flow/pdn.tcl)
	rm -f $@
	$(call run_stage,$<,$@,flow/pdn.tcl)

# PLACEMENT
.PHONY: place
place: $(PLACE_DB) $(REPORT_DIR)/place.rpt

$(PLACE_DB): $(PDN_DB) $(call stamp,place,flow/config.mk flow/place.tcl flow/stitch.tcl $(CONSTRAINTS))
	rm -f $@
	$(call run_stage,$<,$@,flow/place.tcl)
	$(call no_unmatched_names,$@)

# The report reads the func constraints as sign-off does, with scan_en and scan_mode held low.
$(REPORT_DIR)/place.rpt: export START_DB = $(PDN_DB)
$(REPORT_DIR)/place.rpt: $(PLACE_DB) $(call stamp,report,flow/report_place.tcl $(CONSTRAINTS))
	rm -f $@
	$(call run_stage,$<,$@,flow/report_place.tcl)

# CI
# Synthesis through global placement and scan stitching, then the placement check.
.PHONY: ci-place check-placement
ci-place: $(GLOBAL_DB)

$(GLOBAL_DB): export PLACE_STOP = global
$(GLOBAL_DB): $(PDN_DB) $(call stamp,gpl,flow/config.mk flow/place.tcl flow/stitch.tcl $(CONSTRAINTS))
	rm -f $@
	$(call run_stage,$<,$@,flow/place.tcl)
	$(call no_unmatched_names,$@)

check-placement: $(CHECK_DB)
	@# Each case in tests/cases changes one setting and must fail on exactly that setting.
	for case in tests/cases/placement_*.mk; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_DB=$(CHECK_DB) START_DB=$(PDN_DB) CHECK_SETTINGS="flow/config.mk $$case" \
	    openroad -exit -no_init scripts/check_placement.tcl > $(FLOW_BUILD)/logs/check_case.log 2>&1; then \
	    echo "check-placement: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  grep "FAIL.*$$expected" $(FLOW_BUILD)/logs/check_case.log || \
	    { echo "check-placement: $$case failed without naming $$expected"; exit 1; }; \
	done
	CHECK_DB=$(CHECK_DB) START_DB=$(PDN_DB) CHECK_SETTINGS=flow/config.mk \
	  openroad -exit -no_init scripts/check_placement.tcl
