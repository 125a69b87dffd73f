# PROJECT SIMULATION CHECKS
SIM_CHECKS_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: sim-checks sim-checks-bad check-scan check-xprop check-latency check-netlist-figures

SIM_OUT ?= build/own
FLOW_BUILD ?= build/corvus_rpe
GATESIM_RUN ?= build/signoff/corvus_rpe
SIM_TIMEOUT ?= 600

SIM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS = $(SIM_LIBS)/sg13g2_stdcell/verilog
SIM_SRAM = $(SIM_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
           $(SIM_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_MODELS = $(SIM_CELLS)/sg13g2_stdcell.v $(SIM_SRAM)
SIM_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_INCLUDES = $(shell python3 -c "import json; print(' '.join('-I' + d for d in json.load(open('design.json'))['inc']))")

# Icarus cannot run the RTL's concurrent assertions, so only the immediate ones stay in.
IVERILOG = iverilog -g2012 -gsupported-assertions

# LIMITS OF THE SPECIFICATION
SCAN_CHAINS = 16
SCAN_CHAIN_LIMIT = 700
SCAN_DOMAINS = --domain clk_core=0-14 --domain clk_cfg=15
FOLD_RATE_MIN = 3.0
EGRESS_RATE_MIN = 1.0

sim-checks: check-scan check-xprop check-latency check-netlist-figures

# SCAN SHIFT ON THE FINAL NETLIST
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.rpt
SCAN_OUT = $(SIM_OUT)/scan

# The kit's flop models switch Q in the same time step as their clock, so a flop at the end of a
# longer clock branch would take its neighbour's new bit. Q and Q_N get 10 ps in a copy here.
check-scan:
	@test -f $(SCAN_NETLIST) || { echo "check-scan: FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "check-scan: FAIL no chain report $(SCAN_REPORT)"; exit 1; }
	mkdir -p $(SCAN_OUT)
	rm -f $(SCAN_OUT)/plusargs.txt $(SCAN_OUT)/scan.vvp
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
	  $(SIM_CELLS)/sg13g2_stdcell.v > $(SCAN_OUT)/cells.v
	grep -q 'buf #0.01 (Q, int_fwire_IQ)' $(SCAN_OUT)/cells.v
	status=0; \
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --models $(SIM_MODELS) \
	  --report $(SCAN_REPORT) --chains $(SCAN_CHAINS) --limit $(SCAN_CHAIN_LIMIT) $(SCAN_DOMAINS) \
	  --table $(SCAN_OUT)/chains.txt --plusargs $(SCAN_OUT)/plusargs.txt || status=1; \
	$(IVERILOG) -o $(SCAN_OUT)/scan.vvp -s scan_shift_tb tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) \
	  $(SCAN_OUT)/cells.v $(SIM_CELLS)/sg13g2_udp.v $(SIM_SRAM) > $(SCAN_OUT)/compile.log 2>&1 || \
	  { grep -v 'sorry: ifnone' $(SCAN_OUT)/compile.log; exit 1; }; \
	timeout $(SIM_TIMEOUT) vvp -n $(SCAN_OUT)/scan.vvp $$(cat $(SCAN_OUT)/plusargs.txt) | tee $(SCAN_OUT)/shift.log; \
	grep -q '^SCAN PASS' $(SCAN_OUT)/shift.log || status=1; \
	if [ $$status = 0 ]; then echo "check-scan: PASS"; else echo "check-scan: FAIL"; fi; \
	exit $$status

# UNKNOWN OUTPUTS AFTER RESET, RTL
XPROP_OUT = $(SIM_OUT)/xprop

check-xprop:
	mkdir -p $(XPROP_OUT)
	rm -f $(XPROP_OUT)/xprop.vvp
	$(IVERILOG) $(SIM_INCLUDES) -o $(XPROP_OUT)/xprop.vvp -s xprop_tb tests/xprop/xprop_tb.sv \
	  $(SIM_MODELS) $(SIM_CELLS)/sg13g2_udp.v $(SIM_RTL) > $(XPROP_OUT)/compile.log 2>&1 || \
	  { grep -v 'sorry:' $(XPROP_OUT)/compile.log; exit 1; }
	timeout $(SIM_TIMEOUT) vvp -n $(XPROP_OUT)/xprop.vvp | tee $(XPROP_OUT)/xprop.log
	grep -q '^XPROP PASS' $(XPROP_OUT)/xprop.log

# FOLD AND FLUSH LATENCY, RTL
LATENCY_OUT = $(SIM_OUT)/latency

check-latency:
	mkdir -p $(LATENCY_OUT)
	rm -f $(LATENCY_OUT)/latency.vvp
	$(IVERILOG) $(SIM_INCLUDES) -o $(LATENCY_OUT)/latency.vvp -s latency_tb tests/latency/latency_tb.sv \
	  $(SIM_MODELS) $(SIM_CELLS)/sg13g2_udp.v $(SIM_RTL) > $(LATENCY_OUT)/compile.log 2>&1 || \
	  { grep -v 'sorry:' $(LATENCY_OUT)/compile.log; exit 1; }
	timeout $(SIM_TIMEOUT) vvp -n $(LATENCY_OUT)/latency.vvp | tee $(LATENCY_OUT)/latency.log
	grep -q '^LATENCY PASS' $(LATENCY_OUT)/latency.log

# WORKLOAD FIGURES ON BOTH NETLISTS
# Read from the gatesim logs of the sign-off run in GATESIM_RUN, which must be newer than both
# netlists.
FIGURES_AFTER ?= $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/final.odb

check-netlist-figures:
	python3 scripts/netlist_figures.py --run $(GATESIM_RUN) --design design.json --netlists synth final \
	  --fold-min $(FOLD_RATE_MIN) --egress-min $(EGRESS_RATE_MIN) --after $(FIGURES_AFTER)

# NEGATIVE CASES
# Each case runs one check on a bad input from tests/cases, which must fail and print every reason
# listed in the case's expect file.
SIM_CASES = $(SIM_OUT)/cases

define expect_failure
	@mkdir -p $(SIM_CASES)/$(1)
	@if $(SUBMAKE) --no-print-directory -f $(SIM_CHECKS_MK) $(2) SIM_OUT=$(SIM_CASES)/$(1) > $(SIM_CASES)/$(1).log 2>&1; then \
	  echo "sim-checks-bad: $(1) passed, but it must fail"; exit 1; fi
	@test -s $(3) || { echo "sim-checks-bad: $(1) has no expected reasons in $(3)"; exit 1; }
	@while read -r reason; do \
	  grep -E -q -e "$$reason" $(SIM_CASES)/$(1).log || \
	    { echo "sim-checks-bad: $(1) failed without '$$reason', see $(SIM_CASES)/$(1).log"; exit 1; }; \
	done < $(3)
	@echo "sim-checks-bad: $(1) failed as expected"
endef

sim-checks-bad:
	mkdir -p $(SIM_CASES)
	python3 tests/cases/scan_swap_chains.py --netlist $(SCAN_NETLIST) --models $(SIM_MODELS) \
	  --limit $(SCAN_CHAIN_LIMIT) --first 2:0.125 --second 3:0.875 --out $(SIM_CASES)/scan_swap_long.v
	$(call expect_failure,scan_swap_long,check-scan SCAN_NETLIST=$(SIM_CASES)/scan_swap_long.v,$(SIM_CASES)/scan_swap_long.v.expect)
	python3 tests/cases/scan_swap_chains.py --netlist $(SCAN_NETLIST) --models $(SIM_MODELS) \
	  --limit $(SCAN_CHAIN_LIMIT) --first 14:0.5 --second 15:0.5 --out $(SIM_CASES)/scan_swap_domain.v
	$(call expect_failure,scan_swap_domain,check-scan SCAN_NETLIST=$(SIM_CASES)/scan_swap_domain.v,$(SIM_CASES)/scan_swap_domain.v.expect)
	python3 tests/cases/scan_gate_without_test.py --netlist $(SCAN_NETLIST) --models $(SIM_MODELS) \
	  --chains $(SCAN_CHAINS) --out $(SIM_CASES)/scan_gate.v
	$(call expect_failure,scan_gate,check-scan SCAN_NETLIST=$(SIM_CASES)/scan_gate.v,$(SIM_CASES)/scan_gate.v.expect)
	python3 tests/cases/xprop_egress_no_reset.py --design design.json --out $(SIM_CASES)/xprop_rtl
	$(call expect_failure,xprop_no_reset,check-xprop SIM_RTL="$$(cat $(SIM_CASES)/xprop_rtl/files.txt)",$(SIM_CASES)/xprop_rtl/expect)
	python3 tests/cases/latency_extra_stages.py --design design.json --out $(SIM_CASES)/latency_rtl
	$(call expect_failure,latency_stages,check-latency SIM_RTL="$$(cat $(SIM_CASES)/latency_rtl/files.txt)",$(SIM_CASES)/latency_rtl/expect)
	$(call expect_failure,figures_low_fold,check-netlist-figures GATESIM_RUN=tests/cases/figures_low_fold FIGURES_AFTER=,tests/cases/figures_low_fold/expect)
	$(call expect_failure,figures_missing_final,check-netlist-figures GATESIM_RUN=tests/cases/figures_missing_final FIGURES_AFTER=,tests/cases/figures_missing_final/expect)
	$(call expect_failure,figures_no_egress,check-netlist-figures GATESIM_RUN=tests/cases/figures_no_egress FIGURES_AFTER=,tests/cases/figures_no_egress/expect)
	@echo "sim-checks-bad: every case failed for its expected reason"
