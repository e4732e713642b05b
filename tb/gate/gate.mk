# Gate-level scan shift and four-state reset checks

GATE_BUILD ?= build/gate
GATE_BANK_NETLIST ?= build/signoff/rlc_bank/layout/final.v
GATE_BANK_CHAINS ?= build/rlc_bank/results/asap7/rlc_bank/base/scan_chains.txt
GATE_TOP_NETLIST ?= build/signoff/rlc_top/layout/final.v
GATE_TOP_CHAINS ?= build/rlc_top/results/asap7/rlc_top/base/scan_chains.txt
GATE_THREADS ?= 3
GATE_ENV = GATE_BUILD=$(GATE_BUILD) BANK_NETLIST=$(GATE_BANK_NETLIST) BANK_CHAINS=$(GATE_BANK_CHAINS) \
           TOP_NETLIST=$(GATE_TOP_NETLIST) TOP_CHAINS=$(GATE_TOP_CHAINS) SIM_THREADS=$(GATE_THREADS)
GATE_CASES = gate_scan_open_input gate_scan_swapped_flops gate_scan_stale_list gate_scan_crossed_chains \
             gate_four_state_rtl_reset gate_four_state_netlist_reset

.PHONY: gate-scan-shift gate-four-state gate-check-tests

# Scan shift through every chain, bank then top
gate-scan-shift:
	@status=0; \
	for level in bank top; do $(GATE_ENV) tb/gate/scan_shift.sh $$level || status=1; done; \
	exit $$status

# Control outputs after a reset from the unknown state, on the RTL and the final netlist of each level
gate-four-state:
	@status=0; \
	for level in bank top; do $(GATE_ENV) tb/gate/four_state.sh $$level || status=1; done; \
	exit $$status

# Faulty netlists and RTL that the checks above must fail
gate-check-tests:
	@mkdir -p $(GATE_BUILD); failed=0; \
	for case in $(GATE_CASES); do \
	    $(GATE_ENV) tests/cases/$$case.sh > $(GATE_BUILD)/$$case.log 2>&1; \
	    tail -1 $(GATE_BUILD)/$$case.log; \
	    grep -q "^PASS: $$case$$" $(GATE_BUILD)/$$case.log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: gate check tests, $$failed of $(words $(GATE_CASES)) cases"; exit 1; fi; \
	echo "PASS: gate check tests, $(words $(GATE_CASES)) of $(words $(GATE_CASES)) cases"
