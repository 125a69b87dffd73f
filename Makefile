# Corvus-RPE build: RTL checks, bench, protocol models, flow stages and sign-off.

SHELL := /bin/bash
TOP := corvus_rpe
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 4
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint bench mutants coverage early ci signoff release own-checks own-checks-eco own-checks-bad clean

# RECURSIVE MAKE
# make runs a recipe line that names $(MAKE) even under -n, so the recipes below call it through
# this variable. A dry run then lists those lines and starts no stage or sign-off run.
SUBMAKE = $(MAKE)

all: final

# RTL CHECKS
# The kit cell is a Liberty cell without a Verilog model that Verilator can read, so lint gets
# a port-only stand-in written into the build folder.
$(BUILD)/lint/cells.v:
	mkdir -p $(@D)
	printf 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);\n  assign GCLK = CLK;\nendmodule\n' > $@

# The kit's SRAM model is read for its ports only; its own style warnings are not ours.
$(BUILD)/lint/kit.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "$(SRAM_VERILOG)/*"\nlint_off -file "*/lint/cells.v"\n' > $@

lint: $(BUILD)/lint/cells.v $(BUILD)/lint/kit.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --top-module $(TOP) -DFUNCTIONAL \
	  $(BUILD)/lint/kit.vlt $(SRAM_VERILOG)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(BUILD)/lint/cells.v $(RTL)

# BENCH
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage

include model/model.mk
include flow/flow.mk
include eco/eco.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk
include scripts/eco_checks.mk
include scripts/analysis.mk

# CONSTRAINTS ON THE PLACED DATABASE
early: $(BUILD)/$(TOP)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/$(TOP)/place.odb --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
ci:
	$(SUBMAKE) bench
	$(SUBMAKE) mutants
	$(SUBMAKE) coverage
	$(SUBMAKE) check-xprop check-latency
	$(SUBMAKE) ci-place THREADS=$(THREADS)
	signoff run $(CONFIG) --early $(BUILD)/$(TOP)/ci/gpl.odb --out $(BUILD)/signoff/early
	$(SUBMAKE) check-placement

# SIGN-OFF
# The base at 103 MHz, and the ECO revision at 107 MHz made from its final database, side by side
# once the base is built. For each, the project's own checks run after the sign-off command, whose
# gate-level runs the netlist figures read, then the hand-off views, which copy sign-off's
# reports. Both runs record their figures in runs/signoff.csv, and the target fails if any step
# of either failed.
ECO_CONFIG := signoff/$(TOP)_eco.toml
SIGNOFF_ARGS ?= --record

.PHONY: signoff-base signoff-eco

signoff: final
	$(SUBMAKE) -k -j 2 signoff-base signoff-eco

signoff-base: final
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SUBMAKE) -k own-checks || status=1; \
	$(SUBMAKE) views || status=1; \
	exit $$status

signoff-eco: eco-revision
	status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SUBMAKE) -k own-checks-eco || status=1; \
	$(SUBMAKE) views VIEWS_REVISION=eco || status=1; \
	exit $$status

# RELEASE
# Sign-off's release bars compare a revision's figures with the record, which a release run may not
# write, so they follow the recorded runs, each in a folder of its own.
.PHONY: release release-base release-eco

release: release-base release-eco

release-base:
	signoff run $(CONFIG) -j $(THREADS) --release --out build/signoff/$(TOP)_release

release-eco:
	signoff run $(ECO_CONFIG) -j $(THREADS) --release --out build/signoff/$(TOP)_eco_release

own-checks: sim-checks layout-checks

# The revision's checks read its final database, its last round's extraction and its sign-off
# run's gate-level figures, and its supply wiring against the base's. The chains are the base's,
# since the rounds leave them as stitched. Each input is named, because the flow's stage stamps
# follow FLOW_BUILD and would land among the revision's own.
own-checks-eco:
	$(SUBMAKE) -k own-checks check-frozen-grid ECO_BASE=$(ECO_BASE) \
	  SCAN_NETLIST=$(ECO_BUILD)/final.v FIGURES_AFTER="$(ECO_BUILD)/synth.v $(ECO_BUILD)/final.odb" \
	  CLOCK_DB=$(ECO_BUILD)/final.odb TM2_GDS=$(ECO_BUILD)/final.gds \
	  DIODE_DB=$(ECO_BUILD)/final.odb ANTENNA_GDS=$(ECO_BUILD)/final.gds \
	  UTILIZATION_DB=$(ECO_BASE)/pdn.odb SCAN_REPORT=$(ECO_BASE)/reports/scan_chains.rpt \
	  CLOCK_SPEF=$(ECO_BUILD)/round$(ECO_LAST_ROUND) \
	  GATESIM_RUN=build/signoff/$(TOP)_eco SIM_OUT=build/own/eco LAYOUT_BUILD=build/own/eco/layout

# Each own check on its bad inputs, which must fail it for the expected reason.
own-checks-bad: sim-checks-bad layout-checks-bad check-frozen-grid-bad

clean:
	rm -rf $(BUILD)/*

# HAND-OFF VIEWS
# Last, since the views' rules turn on secondary expansion for every rule read after them.
include flow/views.mk
