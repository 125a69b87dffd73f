ECO_BASE ?= $(FLOW_BUILD)
ECO_BUILD ?= build/corvus_rpe_eco
ECO_BASE_DB = $(ECO_BASE)/final.odb
ECO_PERIOD_NS = 9.346
# The setup uncertainty stays 3% of the base period (0.2913 ns), as the locked limits require.
ECO_UNCERTAINTY_PERIOD_NS = 9.709
ECO_LIMIT_PCT = 3
ECO_SCRIPTS = eco/eco.mk eco/steps.tcl flow/macro_diodes.tcl flow/config.mk $(STAGE_SCRIPTS) $(CONSTRAINTS)

# STAGE INPUTS
# As the base flow keys its stages, on a stamp of the inputs' content, kept in the ECO's folder.
eco_stamp = $(shell mkdir -p $(ECO_BUILD)/stamps; \
  sum=$$(cat $(2) | sha256sum); file=$(ECO_BUILD)/stamps/$(1); \
  [ -f $$file ] && [ "$$(cat $$file)" = "$$sum" ] || echo "$$sum" > $$file; echo $$file)

# One extraction for each corner of the timing, named PREFIX_CORNER.spef.
eco_spef_files = $(foreach corner,$(CORNERS),$(1)_$(corner).spef)

# STAGE RUNNER
# The revision's period and report folder are given on the command line of each stage, so that
# no stage of the base that make visits on the way inherits them.
define eco_stage
mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
CORE_PERIOD_NS=$(ECO_PERIOD_NS) UNCERTAINTY_PERIOD_NS=$(ECO_UNCERTAINTY_PERIOD_NS) \
  REPORT_DIR=$(ECO_BUILD)/reports RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) $(3) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init -threads $(FLOW_THREADS) -log $(ECO_BUILD)/logs/$(notdir $(2)).log $(4)
test -f $(2)
! grep -E "STA-[0-9]+\].* not found" $(ECO_BUILD)/logs/$(notdir $(2)).log
endef

eco_report_env = ECO_BASE_DB=$(ECO_BASE_DB) ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) ECO_INPUT_SPEF=$(1)
eco_round_env = SCAN_INPUTS_FREE=1 $(call eco_report_env,$(1))

# PARASITICS OF THE BASE
$(ECO_BUILD)/base_rc_%.spef: $(ECO_BASE_DB) $(call eco_stamp,base_rc,flow/extract.tcl)
	rm -f $@
	$(call eco_stage,$<,$@,EXTRACT_CORNER=$*,flow/extract.tcl)

# TIMING ECO ROUNDS
# Round N repairs the routed database of round N-1, the first the base's, on that database's
# extraction. Its report then times it on its own extraction.
ECO_ROUNDS = 1 2 3 4 5
ECO_LAST_ROUND = $(lastword $(ECO_ROUNDS))
# Round 5 runs round 4's script, so its stage is keyed on both.
eco_round_scripts = eco/round$(1).tcl $(if $(filter 5,$(1)),eco/round4.tcl)
eco_input = $(if $(filter 1,$(1)),$(ECO_BUILD)/base_rc,$(ECO_BUILD)/round$(word $(1),0 $(ECO_ROUNDS)))
eco_input_db = $(if $(filter 1,$(1)),$(ECO_BASE_DB),$(call eco_input,$(1)).odb)

define eco_round
.PHONY: eco-round$(1)
eco-round$(1): $(ECO_BUILD)/reports/round$(1).rpt

$(ECO_BUILD)/round$(1).odb: $(call eco_input_db,$(1)) $(call eco_spef_files,$(call eco_input,$(1))) $(call eco_stamp,round$(1),$(call eco_round_scripts,$(1)) $(ECO_SCRIPTS))
	rm -f $$@
	$$(call eco_stage,$$<,$$@,$$(call eco_round_env,$(call eco_input,$(1))),eco/round$(1).tcl)

$(ECO_BUILD)/round$(1)_%.spef: $(ECO_BUILD)/round$(1).odb $(call eco_stamp,round$(1)_rc,flow/extract.tcl)
	rm -f $$@
	$$(call eco_stage,$$<,$$@,EXTRACT_CORNER=$$*,flow/extract.tcl)

$(ECO_BUILD)/reports/round$(1).rpt: $(ECO_BUILD)/round$(1).odb $(call eco_spef_files,$(ECO_BUILD)/round$(1)) $(call eco_stamp,report,eco/report.tcl $(ECO_SCRIPTS))
	$$(call eco_stage,$$<,$$@,$$(call eco_report_env,$(ECO_BUILD)/round$(1)),eco/report.tcl)
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# FILL, NETLIST AND GDS
# The base flow's finishing stage on the last round. The synthesized netlist is the base's, since
# the logic does not change.
ECO_FINAL_DB = $(ECO_BUILD)/final.odb
ECO_FINAL_GDS = $(ECO_BUILD)/final.gds

.PHONY: eco-revision
eco-revision: $(ECO_FINAL_GDS) $(ECO_BUILD)/synth.v $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/reports/round$(round).rpt)

$(ECO_FINAL_GDS): $(ECO_FINAL_DB)

$(ECO_FINAL_DB): private export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_CELL).gds
$(ECO_FINAL_DB): private export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(ECO_FINAL_DB): $(ECO_BUILD)/round$(ECO_LAST_ROUND).odb $(call eco_spef_files,$(ECO_BUILD)/round$(ECO_LAST_ROUND)) $(call eco_stamp,final,flow/finish.tcl $(ECO_SCRIPTS))
	rm -f $@ $(ECO_BUILD)/final.v $(ECO_FINAL_GDS)
	$(call eco_stage,$<,$@,FINAL_SPEF=$(ECO_BUILD)/round$(ECO_LAST_ROUND),flow/finish.tcl)
	test -f $(ECO_FINAL_GDS)

$(ECO_BUILD)/synth.v: $(ECO_BASE)/synth.v
	mkdir -p $(@D)
	cp $< $@
