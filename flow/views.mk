# HAND-OFF VIEWS
# VIEWS_REVISION=eco selects the 107 MHz revision.
VIEWS_REVISION ?= base
ifeq ($(VIEWS_REVISION),eco)
VIEWS_BUILD ?= build/corvus_rpe_eco
VIEWS_SIGNOFF ?= build/signoff/corvus_rpe_eco
# The revision keeps the base's setup uncertainty, as its constraints explain.
VIEWS_ENV ?= CORE_PERIOD_NS=9.346 UNCERTAINTY_PERIOD_NS=9.709
endif
VIEWS_BUILD ?= build/corvus_rpe
VIEWS_SIGNOFF ?= build/signoff/corvus_rpe
VIEWS_ENV ?=
VIEWS_THREADS ?= 2

VIEWS = $(VIEWS_BUILD)/views
VIEWS_REPORTS = $(VIEWS)/reports
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_DB = $(VIEWS_BUILD)/final.odb
VIEWS_NAME = $(VIEWS)/$(DESIGN_NAME)

# CORNERS
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_LIBS_slow = $(SLOW_LIB_FILES)
VIEWS_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
VIEWS_LIBS_fast = $(FAST_LIB_FILES)
# Extracted capacitance at each corner, scaled as sign-off scales the kit's nominal rules.
VIEWS_CAPACITANCE_slow = 1.12
VIEWS_CAPACITANCE_typ = 1.0
VIEWS_CAPACITANCE_fast = 0.88

# SESSION RUNNER
# The constraints hold scan_en and scan_mode only when SCAN_INPUTS_FREE is unset.
define views_session
mkdir -p $(VIEWS_LOGS)
env -u SCAN_INPUTS_FREE $(VIEWS_ENV) DESIGN_NAME=$(DESIGN_NAME) VIEWS_DB=$(VIEWS_DB) $(2) \
  openroad -exit -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_LOGS)/$(notdir $(1)).log flow/views_$(3).tcl
endef

views_corners = VIEWS_CORNERS="$(1)" $(foreach corner,$(1),VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))" \
  VIEWS_SPEF_$(corner)=$(VIEWS_NAME)_$(corner).spef)

views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

# TARGETS
VIEWS_FILES = $(VIEWS_NAME).gds $(VIEWS_NAME).v $(VIEWS_NAME).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode).sdc) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(mode)_$(corner).lib)) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/$(mode)_$(corner)_setup.rpt)) \
  $(VIEWS_REPORTS)/signoff/report.json

.PHONY: views
views: $(VIEWS_FILES)

# LAYOUT AND NETLIST
$(VIEWS_NAME).gds: $(VIEWS_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@
	test -s $@

$(VIEWS_NAME).v: $(VIEWS_BUILD)/final.v
	mkdir -p $(@D)
	cp $< $@
	test -s $@

$(VIEWS_NAME).lef: $(VIEWS_DB) flow/views_lef.tcl
	rm -f $@
	$(call views_session,$@,VIEWS_OUTPUT=$@,lef)
	test -s $@

# PARASITICS
$(VIEWS_NAME)_%.spef: $(VIEWS_DB) flow/views_extract.tcl
	rm -f $@
	$(call views_session,$@,VIEWS_OUTPUT=$@ VIEWS_CAPACITANCE_FACTOR=$(VIEWS_CAPACITANCE_$*) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules,extract)
	test -s $@

# CONSTRAINTS
# Written with every corner loaded, so that each port delay refers to the register nearest the
# mean arrival at all three.
$(VIEWS_NAME)_%.sdc: $(VIEWS_DB) constraints/corvus_rpe.%.sdc constraints/corvus_rpe.common.tcl \
  flow/views_sdc.tcl flow/views_load.tcl $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).spef)
	rm -f $@
	$(call views_session,$@,VIEWS_OUTPUT=$@ VIEWS_SDC=constraints/corvus_rpe.$*.sdc \
	  $(call views_corners,$(VIEWS_CORNERS)),sdc)
	test -s $@

# TIMING MODELS
# write_timing_model counts the driving cell of the clock port into every arc, so the model reads
# the mode's constraints without set_driving_cell. With several corners loaded, the fast model
# took the slow clock-to-output, so each corner has a session of its own.
# Secondary expansion applies to every rule read after it, so this file is included last.
.SECONDEXPANSION:
$(VIEWS_NAME)_%.lib: $(VIEWS_DB) flow/views_model.tcl flow/views_load.tcl \
  $(VIEWS_NAME)_$$(call views_mode,$$*).sdc $(VIEWS_NAME)_$$(call views_corner,$$*).spef
	rm -f $@
	mkdir -p $(VIEWS_LOGS)
	grep -v '^set_driving_cell ' $(VIEWS_NAME)_$(call views_mode,$*).sdc > $(VIEWS_LOGS)/$*_model.sdc
	$(call views_session,$@,VIEWS_OUTPUT=$@ VIEWS_LIBRARY=$(DESIGN_NAME)_$* VIEWS_SDC=$(VIEWS_LOGS)/$*_model.sdc \
	  $(call views_corners,$(call views_corner,$*)),model)
	test -s $@

# TIMING REPORTS
# One session for each mode and corner, reading the constraints as sign-off reads them.
$(VIEWS_REPORTS)/%_setup.rpt $(VIEWS_REPORTS)/%_hold.rpt: $(VIEWS_DB) flow/views_report.tcl flow/views_load.tcl \
  constraints/corvus_rpe.$$(call views_mode,$$*).sdc constraints/corvus_rpe.common.tcl \
  $(VIEWS_NAME)_$$(call views_corner,$$*).spef
	mkdir -p $(VIEWS_REPORTS)
	rm -f $(VIEWS_REPORTS)/$*_setup.rpt $(VIEWS_REPORTS)/$*_hold.rpt
	$(call views_session,$(VIEWS_REPORTS)/$*,VIEWS_OUTPUT=$(VIEWS_REPORTS)/$* \
	  VIEWS_SDC=constraints/corvus_rpe.$(call views_mode,$*).sdc $(call views_corners,$(call views_corner,$*)),report)
	test -s $(VIEWS_REPORTS)/$*_setup.rpt
	test -s $(VIEWS_REPORTS)/$*_hold.rpt

# SIGN-OFF REPORTS
# The IR drop and the timing paths are sign-off's own, copied from its run on this database.
$(VIEWS_REPORTS)/signoff/report.json: $(VIEWS_SIGNOFF)/report.json
	rm -rf $(@D)
	mkdir -p $(@D)/ir
	cp $(VIEWS_SIGNOFF)/ir/VDD.log $(VIEWS_SIGNOFF)/ir/VSS.log $(@D)/ir/
	cp -r $(VIEWS_SIGNOFF)/timing $(@D)/timing
	cp $< $@
	for file in $(@D)/ir/VDD.log $(@D)/ir/VSS.log $(@D)/timing/*/*/setup.rpt $(@D)/timing/*/*/hold.rpt $@; do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
