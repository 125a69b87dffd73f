FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_BUILD ?= build/corvus_rpe
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

include flow/config.mk

export PLATFORM_DIR
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export FLOW_THREADS
export REPORT_DIR = $(FLOW_BUILD)/reports
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export CTS_ROOT_BUF = sg13g2_buf_16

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
# content and its settings, which is rewritten only when they change.
stamp = $(shell mkdir -p $(FLOW_BUILD)/stamps; \
  sum=$$({ cat $(2); echo '$(3)'; } | sha256sum); file=$(FLOW_BUILD)/stamps/$(1); \
  [ -f $$file ] && [ "$$(cat $$file)" = "$$sum" ] || echo "$$sum" > $$file; echo $$file)

# STAGE SETTINGS
# A stage's own settings are given on its command line, where make's dry run shows them. Exported
# on the target, they would reach every stage that make builds on the way, and a database would
# depend on the goal that make was given.
REPAIR_SETTINGS = SCAN_INPUTS_FREE=1
CTS_SETTINGS = $(REPAIR_SETTINGS) CTS_BUF_LIST="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
  CTS_CLUSTER_SIZE=8 CTS_BUF_DISTANCE=400

# STAGE RUNNER
define run_stage
mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR) $(dir $(2))
$(4) STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS) \
  -log $(FLOW_BUILD)/logs/$(notdir $(2)).log $(3)
test -f $(2)
endef

# A name in the constraints that matches nothing must stop the flow, and OpenSTA only warns.
define no_unmatched_names
! grep -E "STA-[0-9]+\].* not found" $(FLOW_BUILD)/logs/$(notdir $(1)).log
endef

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,synth,$(VERILOG_FILES) $(CONSTRAINTS) flow/config.mk)
	rm -rf $(ORFS_WORK)
	$(SUBMAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) $(ORFS_NETLIST)
	cp $(ORFS_NETLIST) $@

# FLOORPLAN, SCAN CELLS AND POWER GRID
.PHONY: floorplan
floorplan: $(PDN_DB)

# The repair steps see scan_en and scan_mode free, so that both trees are buffered.
$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(call stamp,floorplan,flow/config.mk flow/floorplan.tcl flow/scan.tcl flow/load.tcl $(CONSTRAINTS),$(REPAIR_SETTINGS))
	rm -f $@
	$(call run_stage,$<,$@,flow/floorplan.tcl,$(REPAIR_SETTINGS))
	$(call no_unmatched_names,$@)

$(PDN_DB): $(FLOORPLAN_DB) $(call stamp,pdn,flow/pdn.tcl,$(REPAIR_SETTINGS))
	rm -f $@
	$(call run_stage,$<,$@,flow/pdn.tcl,$(REPAIR_SETTINGS))

# PLACEMENT
.PHONY: place
place: $(PLACE_DB) $(REPORT_DIR)/place.rpt

$(PLACE_DB): $(PDN_DB) $(call stamp,place,flow/config.mk flow/place.tcl flow/stitch.tcl $(CONSTRAINTS),$(REPAIR_SETTINGS))
	rm -f $@
	$(call run_stage,$<,$@,flow/place.tcl,$(REPAIR_SETTINGS))
	$(call no_unmatched_names,$@)

# The report reads the func constraints as sign-off does, with scan_en and scan_mode held low.
$(REPORT_DIR)/place.rpt: $(PLACE_DB) $(call stamp,report,flow/report_place.tcl $(CONSTRAINTS))
	rm -f $@
	$(call run_stage,$<,$@,flow/report_place.tcl,START_DB=$(PDN_DB))

# CI
# Synthesis through global placement and scan stitching, then the placement check.
.PHONY: ci-place check-placement
ci-place: $(GLOBAL_DB)

$(GLOBAL_DB): $(PDN_DB) $(call stamp,gpl,flow/config.mk flow/place.tcl flow/stitch.tcl $(CONSTRAINTS),$(REPAIR_SETTINGS))
	rm -f $@
	$(call run_stage,$<,$@,flow/place.tcl,$(REPAIR_SETTINGS) PLACE_STOP=global)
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

# CLOCK TREE
# The register tree and the early macro branch are built in two sessions, with the tree alone in
# between. CLOCK_TREE picks the tree: 'first' is the tree builder's below region roots with leaf
# balance chains, 'second' the tree built by construction (leaf groups, region trees, a matched
# trunk). Both are described in the specification's clock tree section.
CLOCK_TREE ?= first
ifeq ($(CLOCK_TREE),first)
CTS_SCRIPT = flow/cts.tcl
CTS_BRANCH_SCRIPT = flow/cts_branch.tcl
CTS_HELPERS =
else ifeq ($(CLOCK_TREE),second)
CTS_SCRIPT = flow/cts_second.tcl
CTS_BRANCH_SCRIPT = flow/cts_second_branch.tcl
CTS_HELPERS = flow/clock_tree.tcl
else
$(error CLOCK_TREE is '$(CLOCK_TREE)', and must be first or second)
endif
TREE_SETTINGS = CLOCK_TREE=$(CLOCK_TREE)

# A build folder holds one tree. Every make run that names the folder rewrites its stamps for the
# settings it is given, so a run with the other tree, even for a report, would leave every stage
# from the tree on out of date (it did to r23's folder). The tree stage records its tree in the
# folder, and a run with another tree stops here, before any stamp is written.
TREE_FILE = $(FLOW_BUILD)/clock_tree
FOLDER_TREE := $(shell cat $(TREE_FILE) 2>/dev/null)
ifneq ($(FOLDER_TREE),)
ifneq ($(FOLDER_TREE),$(CLOCK_TREE))
$(error $(FLOW_BUILD) holds CLOCK_TREE=$(FOLDER_TREE), and this run gives CLOCK_TREE=$(CLOCK_TREE))
endif
endif
CTS_TREE_DB = $(FLOW_BUILD)/cts_tree.odb
CTS_DB = $(FLOW_BUILD)/cts.odb
STAGE_SCRIPTS = flow/load.tcl flow/clock_layout.tcl flow/stage_report.tcl
export CLOCK_ROUTING_LAYER = Metal4

.PHONY: cts
cts: $(CTS_DB)

$(CTS_TREE_DB): $(PLACE_DB) $(call stamp,cts_tree,flow/config.mk $(CTS_SCRIPT) $(CTS_HELPERS) flow/load.tcl flow/clock_layout.tcl flow/clock_balance.tcl $(CONSTRAINTS),$(CTS_SETTINGS) $(TREE_SETTINGS))
	rm -f $@
	$(call run_stage,$<,$@,$(CTS_SCRIPT),$(CTS_SETTINGS))
	echo $(CLOCK_TREE) > $(TREE_FILE)
	$(call no_unmatched_names,$@)

$(CTS_DB): $(CTS_TREE_DB) $(call stamp,cts,flow/config.mk $(CTS_BRANCH_SCRIPT) flow/clock_align.tcl $(CTS_HELPERS) $(STAGE_SCRIPTS) $(CONSTRAINTS),$(CTS_SETTINGS) HOLD_SLACK_MARGIN=0.03 $(TREE_SETTINGS))
	rm -f $@
	$(call run_stage,$<,$@,$(CTS_BRANCH_SCRIPT),$(CTS_SETTINGS) HOLD_SLACK_MARGIN=0.03)
	$(call no_unmatched_names,$@)

# CLOCK LEAF BALANCE, GLOBAL ROUTE AND ANTENNAS
# The balance stage adds a diode beside each macro input, and every later repair keeps it on its
# pin's net (flow/macro_diodes.tcl).
BALANCE_DB = $(FLOW_BUILD)/balance.odb
MACRO_DIODES = flow/macro_diodes.tcl
GRT_DB = $(FLOW_BUILD)/grt.odb

.PHONY: grt
grt: $(GRT_DB)

$(BALANCE_DB): $(CTS_DB) $(call stamp,balance,flow/config.mk flow/balance.tcl flow/clock_balance.tcl flow/global_route.tcl $(MACRO_DIODES) $(STAGE_SCRIPTS) $(CONSTRAINTS),$(REPAIR_SETTINGS) $(TREE_SETTINGS))
	rm -f $@
	$(call run_stage,$<,$@,flow/balance.tcl,$(REPAIR_SETTINGS))
	$(call no_unmatched_names,$@)

$(GRT_DB): $(BALANCE_DB) $(call stamp,grt,flow/config.mk flow/grt.tcl flow/global_route.tcl $(MACRO_DIODES) $(STAGE_SCRIPTS) $(CONSTRAINTS),$(REPAIR_SETTINGS) $(TREE_SETTINGS))
	rm -f $@
	$(call run_stage,$<,$@,flow/grt.tcl,$(REPAIR_SETTINGS))
	$(call no_unmatched_names,$@)

# DETAILED ROUTE
ROUTE_DB = $(FLOW_BUILD)/route.odb
ROUTE_SPEF = $(FLOW_BUILD)/route.spef

.PHONY: route
route: $(ROUTE_DB)

$(ROUTE_DB): $(GRT_DB) $(call stamp,route,flow/config.mk flow/route.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS),$(REPAIR_SETTINGS) $(TREE_SETTINGS))
	rm -f $@ $(ROUTE_SPEF)
	$(call run_stage,$<,$@,flow/route.tcl,$(REPAIR_SETTINGS))
	$(call no_unmatched_names,$@)

# PARASITICS OF THE ROUTED DATABASE
# One extraction for each corner, named PREFIX_CORNER.spef, typical included for the clock pin
# slew.
EXTRACT_CORNERS = slow typ fast
ROUTE_RC = $(FLOW_BUILD)/route_rc
ROUTE_RC_FILES = $(foreach corner,$(EXTRACT_CORNERS),$(ROUTE_RC)_$(corner).spef)

$(ROUTE_RC)_%.spef: $(ROUTE_DB) $(call stamp,route_rc,flow/extract.tcl)
	rm -f $@
	$(call run_stage,$<,$@,flow/extract.tcl,EXTRACT_CORNER=$*)

# TIMING REPAIR ON THE ROUTED DATABASE
# Misses left after detailed routing are repaired on the extracted parasitics, and only the nets
# that the repair touched are routed again.
ECO_DB = $(FLOW_BUILD)/eco.odb
ECO_SPEF = $(FLOW_BUILD)/eco

.PHONY: eco
eco: $(ECO_DB)

$(ECO_DB): $(ROUTE_DB) $(ROUTE_RC_FILES) $(call stamp,eco,flow/config.mk flow/eco.tcl flow/clock_balance.tcl flow/routed_clock.tcl $(MACRO_DIODES) $(STAGE_SCRIPTS) $(CONSTRAINTS),$(REPAIR_SETTINGS) $(TREE_SETTINGS))
	rm -f $@
	$(call run_stage,$<,$@,flow/eco.tcl,$(REPAIR_SETTINGS) ROUTE_RC=$(ROUTE_RC))
	$(call no_unmatched_names,$@)

$(ECO_SPEF)_%.spef: $(ECO_DB) $(call stamp,eco_rc,flow/extract.tcl)
	rm -f $@
	$(call run_stage,$<,$@,flow/extract.tcl,EXTRACT_CORNER=$*)

# With the second tree the repair stage ends with a check on its own extraction: a clk_core
# register more than ECO_REGISTER_LIMIT ns from the mean at any corner stops the flow here
# (REPORT_DIR/eco_check_stopped.rpt says why).
ECO_CHECK = $(REPORT_DIR)/eco_check.rpt
# The first tree's flow does not wait for the check, so that it builds release 1.1's design as it
# was.
ECO_CHECK_GATE = $(if $(filter second,$(CLOCK_TREE)),$(ECO_CHECK))
ECO_REGISTER_LIMIT = 0.27
ECO_SPEF_FILES = $(foreach corner,$(EXTRACT_CORNERS),$(ECO_SPEF)_$(corner).spef)

.PHONY: eco-check
# The check's walk down the clock nets follows the second tree's nets, which the tree stages make
# at the top of the design; the first tree's cross module boundaries, and it is not checked.
ifeq ($(CLOCK_TREE),second)
eco-check: $(ECO_CHECK)
else
eco-check:
	@echo "eco-check: FAIL the routed repair's check is made for the second tree only (CLOCK_TREE=second)"; exit 1
endif

$(ECO_CHECK): $(ECO_DB) $(ECO_SPEF_FILES) $(call stamp,eco_check,flow/config.mk flow/eco_check.tcl flow/routed_clock.tcl flow/clock_balance.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS),$(REPAIR_SETTINGS) $(TREE_SETTINGS) REGISTER_LIMIT=$(ECO_REGISTER_LIMIT))
	rm -f $@ $(REPORT_DIR)/eco_check_stopped.rpt
	$(call run_stage,$<,$@,flow/eco_check.tcl,$(REPAIR_SETTINGS) ECO_SPEF=$(ECO_SPEF) REGISTER_LIMIT=$(ECO_REGISTER_LIMIT))

# CLOSING ROUNDS
# Each round reads the extraction of the one before, the first that of the repair stage, repairs
# what still fails there at any corner, and routes the changed nets again. A round whose input has
# no miss passes it on unchanged. The last round's report times it on its own extraction and
# says what is left. A round's new routes can make misses of their own: r32's third round mended
# its input's two capacitance misses and left a new one of 0.40 pF against 0.29 (and four slew
# misses), which sign-off failed; a fourth round on it left none (trial r33).
CLOSE_ROUNDS = 1 2 3 4
CLOSE_LAST = $(FLOW_BUILD)/close$(lastword $(CLOSE_ROUNDS))
CLOSE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
close_input = $(if $(filter 1,$(1)),$(ECO_SPEF),$(FLOW_BUILD)/close$(word $(1),0 $(CLOSE_ROUNDS)))
close_input_db = $(if $(filter 1,$(1)),$(ECO_DB),$(call close_input,$(1)).odb)
close_settings = $(REPAIR_SETTINGS) $(TREE_SETTINGS) ECO_BASE_DB=$(ECO_DB) ECO_INPUT_SPEF=$(1) CLOSE_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN)

define close_round
$(FLOW_BUILD)/close$(1).odb: $(call close_input_db,$(1)) $(foreach corner,$(EXTRACT_CORNERS),$(call close_input,$(1))_$(corner).spef) \
    $(if $(filter 1,$(1)),$(ECO_CHECK_GATE)) \
    $(call stamp,close$(1),flow/close.tcl eco/steps.tcl $(MACRO_DIODES) flow/config.mk $(STAGE_SCRIPTS) $(CONSTRAINTS),$(call close_settings,$(call close_input,$(1))))
	rm -f $$@
	$$(call run_stage,$$<,$$@,flow/close.tcl,$(call close_settings,$(call close_input,$(1))))
	$$(call no_unmatched_names,$$@)

$(FLOW_BUILD)/close$(1)_%.spef: $(FLOW_BUILD)/close$(1).odb $(call stamp,close$(1)_rc,flow/extract.tcl)
	rm -f $$@
	$$(call run_stage,$$<,$$@,flow/extract.tcl,EXTRACT_CORNER=$$*)
endef

$(foreach round,$(CLOSE_ROUNDS),$(eval $(call close_round,$(round))))

CLOSE_REPORT = $(REPORT_DIR)/close.rpt
CLOSE_FILES = $(CLOSE_LAST).odb $(foreach corner,$(EXTRACT_CORNERS),$(CLOSE_LAST)_$(corner).spef)

.PHONY: close
close: $(CLOSE_REPORT)

$(CLOSE_REPORT): $(CLOSE_FILES) $(call stamp,close_report,flow/close_report.tcl eco/steps.tcl $(MACRO_DIODES) $(STAGE_SCRIPTS) $(CONSTRAINTS))
	rm -f $@
	$(call run_stage,$<,$@,flow/close_report.tcl,ECO_BASE_DB=$(ECO_DB) ECO_INPUT_SPEF=$(CLOSE_LAST))

# FILL, NETLIST AND GDS
FINAL_DB = $(FLOW_BUILD)/final.odb
FINAL_NETLIST = $(FLOW_BUILD)/final.v
FINAL_GDS = $(FLOW_BUILD)/final.gds

.PHONY: final
final: $(FINAL_GDS)

$(FINAL_NETLIST) $(FINAL_GDS): $(FINAL_DB)

# The SRAM library holds empty placeholder cells, which the stream may leave empty.
$(FINAL_DB): private export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_CELL).gds
$(FINAL_DB): private export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(FINAL_DB): $(CLOSE_FILES) $(CLOSE_REPORT) $(call stamp,final,flow/config.mk flow/finish.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS),FINAL_SPEF=$(CLOSE_LAST))
	rm -f $@ $(FINAL_NETLIST) $(FINAL_GDS)
	$(call run_stage,$<,$@,flow/finish.tcl,FINAL_SPEF=$(CLOSE_LAST))
	$(call no_unmatched_names,$@)
	test -f $(FINAL_GDS)
