# Sign-off of both levels and the project's own checks

CHECK_BUILD = build/checks
CHECK_THREADS ?= 2
CHECK_JOBS ?= 4
CHECK_VERDICTS ?= $(CHECK_BUILD)/verdicts
RUN_CHECK = scripts/checks/run_check.sh $(CHECK_VERDICTS)
CHECK_PNR = $(PNR_SCRIPT) -threads $(CHECK_THREADS)
# Two runs side by side at seven cores each leave one of the 15 for the rest
SIGNOFF_THREADS ?= 7
BANK_SIGNOFF = build/signoff/rlc_bank
TOP_SIGNOFF = build/signoff/rlc_top

# Check inputs
CHECK_BANK_DEF ?= $(BANK_SIGNOFF)/layout/final.def
CHECK_TOP_DEF ?= $(TOP_SIGNOFF)/layout/final.def
CHECK_BANK_DB ?= $(BANK_RESULTS)/6_final.odb
CHECK_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
CHECK_BANK_SYNTH ?= $(BANK_NETLIST)
CHECK_BANK_CLOCK_DIR ?= $(BANK_REPORTS)
CHECK_TOP_SPEF_DIR ?= $(TOP_SIGNOFF)/parasitics
CHECK_BANK_LEF = $(TOP_VIEWS)/rlc_bank.lef
CHECK_TECH_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef
CHECK_BANK_GDS ?= $(BANK_RESULTS)/6_final.gds
CHECK_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
CHECK_BANK_ECO_GDS ?= $(BANK_ECO_RESULTS)/6_final.gds
CHECK_TOP_ECO_GDS ?= $(TOP_ECO_RESULTS)/6_final.gds

# Check keys, as in signoff/pending
FLAT_KEYS = flat_timing_ss_func flat_timing_ff_func flat_timing_ss_shift flat_timing_ff_shift
LAYOUT_KEYS = slvt_share_bank slvt_share_top slvt_share_design bank_utilization bank_aspect channel_width \
    pin_sides_bank pin_sides_top reserved_tracks_bank reserved_tracks_top routing_layers_bank routing_layers_top \
    bank_clock_boundary via_spacing_bank via_spacing_top
GATE_KEYS = gate_scan_shift gate_four_state
ECO_FLAT_KEYS = eco_flat_timing_ss_func eco_flat_timing_ff_func eco_flat_timing_ss_shift eco_flat_timing_ff_shift
ECO_KEYS = eco_banned_bank eco_banned_top eco_changed_bank eco_changed_top eco_macros_bank eco_macros_top $(ECO_FLAT_KEYS) \
    eco_via_spacing_bank eco_via_spacing_top
SIGNOFF_KEYS = $(FLAT_KEYS) $(LAYOUT_KEYS) $(GATE_KEYS) $(ECO_KEYS)
BANK_ECO_SIGNOFF = build/signoff/rlc_bank_eco
TOP_ECO_SIGNOFF = build/signoff/rlc_top_eco
FLAT_BANK_KEYS = flat_bank_ss_func flat_bank_ff_func flat_bank_ss_shift flat_bank_ff_shift

# Seen-to-fail cases
SIGNOFF_CHECK_CASES = signoff_memory_gate check_runner_summary check_flat_timing_slack check_flat_timing_parasitics check_slvt_share_swap \
    check_bank_outline check_pin_sides_bank_moved check_routing_layers_bank_m7 check_reserved_bank_probe \
    check_flat_timing_top_tight check_slvt_share_top_swap check_pin_sides_top_moved check_channel_width_wider \
    check_routing_layers_top_m8 check_reserved_top_probe check_bank_clock_shifted check_via_spacing_gap

.PHONY: signoff signoff-checks signoff-check-tests $(addprefix check-,$(SIGNOFF_KEYS) $(FLAT_BANK_KEYS)) bank-clock-boundary

# Build both levels and their ECO, sign all four off and run the own checks
# The top is made by a second call, so that it reads the routed bank's views and clock reports, and the ECO by a
# third. Every check runs before the summary, which fails on any miss that signoff/pending does not list.
signoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) bank-final bank-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(SIGNOFF_STREAMS) $(addprefix signoff-run-,$(SIGNOFF_ORDER))
	rm -rf $(CHECK_VERDICTS)
	-$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) -j $(CHECK_JOBS) signoff-checks
	python3 scripts/checks/summary.py --verdicts $(CHECK_VERDICTS) --keys $(SIGNOFF_KEYS) --pending signoff/pending \
	    --report rlc_bank=$(BANK_SIGNOFF)/report.json --report rlc_top=$(TOP_SIGNOFF)/report.json \
	    --report rlc_bank_eco=$(BANK_ECO_SIGNOFF)/report.json --report rlc_top_eco=$(TOP_ECO_SIGNOFF)/report.json

signoff-checks: $(addprefix check-,$(SIGNOFF_KEYS))

# Whole sign-off runs, two at a time
# Each top waits for its bank's run, whose verdict on the same GDS its levels check reads (run 026 started the
# top beside the bank and failed levels), and for the memory gate below. The two tops then overlap: their
# configurations triple every time-out (patience), since the timing audit ran out of its hour beside a second top
# in runs 026 and 028.
SIGNOFF_STREAMS ?= 2
# So 'make signoff-run-rlc_top_eco' alone runs the bank ECO's run again first, which empties its folder.
signoff-run-rlc_top: signoff-run-rlc_bank
signoff-run-rlc_top_eco: signoff-run-rlc_bank_eco
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_RECORD ?=
# The post-ECO configurations are the released ones: they run with the release bars, under which nothing may be
# open and the figures must match runs/signoff.csv (SIGNOFF_RELEASE= leaves the bars out while work is open). A
# release can't record, so a run with SIGNOFF_RECORD set leaves the bars out (run 029).
SIGNOFF_RELEASE ?= --release
# The sign-off command's deck reads some windows of a large die, drawn by its seed: SIGNOFF_SEED=N draws others
SIGNOFF_SEED ?=
signoff_seed = $(if $(SIGNOFF_SEED),--seed $(SIGNOFF_SEED))
SIGNOFF_RELEASED = rlc_bank_eco rlc_top_eco
signoff_bars = $(if $(SIGNOFF_RECORD),,$(if $(filter $(1),$(SIGNOFF_RELEASED)),$(SIGNOFF_RELEASE)))
SIGNOFF_ORDER = rlc_bank rlc_bank_eco rlc_top rlc_top_eco
# Memory gate of the tops' runs
# In its first 50 minutes a top's run holds 10 to 23 GB in the sign-off command and up to seven timing sessions of
# 2 to 3 GB beside it (up to about 30 GB); then about 17 GB with its timing audits and 13 GB in its DRC windows
# alone, where the second top's start left 6 GB free at the least (run 031). The two tops,
# started together on this 47 GB machine, ran it out of memory 16 minutes in, and the top ECO's run was killed
# (run 031). So each top's run waits, one at a time, until SIGNOFF_TOP_GAP minutes have passed since the other
# top's run started and SIGNOFF_TOP_FREE_GB have then stayed available for SIGNOFF_TOP_SETTLE minutes, which holds
# the second top back until the first has left its timing sessions behind (scripts/wait_memory.sh, tested by
# tests/cases/signoff_memory_gate.sh). With a top in its DRC windows alone, 32 GB stayed free under the top ECO's run
# (its sign-off command at 12.1 GB) and 34 GB under rlc_top's (10.0 GB); 32 GB were free with rlc_top's last audit
# left (run 031). A gate at 33 GB would hold the second top until the first had ended whenever the top ECO's run
# went first, so the gate asks for 32. The gate fails after eight hours.
SIGNOFF_TOP_FREE_GB ?= 32
SIGNOFF_TOP_GAP ?= 20
SIGNOFF_TOP_SETTLE ?= 5
SIGNOFF_GATED = rlc_top rlc_top_eco
signoff_gate = $(if $(filter $(1),$(SIGNOFF_GATED)),scripts/wait_memory.sh build/signoff/.memory_gate \
    $(SIGNOFF_TOP_FREE_GB) $(SIGNOFF_TOP_GAP) $(SIGNOFF_TOP_SETTLE),true)
.PHONY: $(addprefix signoff-run-,$(SIGNOFF_ORDER))
$(addprefix signoff-run-,$(SIGNOFF_ORDER)): signoff-run-%:
	@mkdir -p build/signoff
	@$(call signoff_gate,$*)
	@echo "signoff: $* started $$(date +%H:%M)"
	@signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) $(call signoff_bars,$*) $(signoff_seed) > build/signoff/$*.log 2>&1; \
	    status=$$?; tail -1 build/signoff/$*.log; echo "signoff: $* ended $$(date +%H:%M), exit $$status"

# Flat timing at one corner and mode
# The key names both (flat_timing_ss_func), and every bank copy reads the bank's own parasitics under its instance.
FLAT_LEFS = $(BANK_LEFS) $(ASAP7)/lef/fakeregfile_128x64.lef
FLAT_TYPICAL_MACROS = fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
FLAT_ALLOWANCE = 10
FLAT_SECONDS = 3600
FLAT_BANK_NETLIST ?= $(BANK_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_BANK_SPEF_DIR ?= $(BANK_SIGNOFF)/parasitics
FLAT_TOP_SPEF_DIR ?= $(TOP_SIGNOFF)/parasitics
flat_corner = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,$(error no corner $(1))))
flat_sdc = $(or $(FLAT_SDC),constraints/$(1)_$(2).sdc)
flat_env = FLAT_KEY=$(1) FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(call bank_corner_libs,$(2)) $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib" \
    FLAT_TYPICAL_MACROS="$(FLAT_TYPICAL_MACROS)" FLAT_ALLOWANCE=$(FLAT_ALLOWANCE) FLAT_CLOCK_PINS=core_clk \
    FLAT_REPORT=$(CHECK_VERDICTS)/$(1).paths

$(addprefix check-,$(FLAT_KEYS)): check-flat_timing_%:
	@mkdir -p $(CHECK_VERDICTS)
	@$(RUN_CHECK) flat_timing_$* env $(call flat_env,flat_timing_$*,$(call flat_corner,$(word 1,$(subst _, ,$*)))) \
	    FLAT_TOP=rlc_top FLAT_NETLISTS="$(FLAT_BANK_NETLIST) $(FLAT_TOP_NETLIST)" \
	    FLAT_SDC=$(call flat_sdc,rlc_top,$(word 2,$(subst _, ,$*))) \
	    FLAT_SPEF=$(FLAT_TOP_SPEF_DIR)/$(call flat_corner,$(word 1,$(subst _, ,$*))).spef \
	    FLAT_BLOCKS="u_bank_0 u_bank_1 u_bank_2 u_bank_3" \
	    FLAT_BLOCK_SPEF=$(FLAT_BANK_SPEF_DIR)/$(call flat_corner,$(word 1,$(subst _, ,$*))).spef \
	    timeout $(FLAT_SECONDS) $(CHECK_PNR) scripts/checks/flat_timing.tcl

# Flat timing of the ECO, on both post-ECO netlists and the parasitics of their ECO sign-off runs
$(addprefix check-,$(ECO_FLAT_KEYS)): check-eco_flat_timing_%:
	@mkdir -p $(CHECK_VERDICTS)
	@$(RUN_CHECK) eco_flat_timing_$* env $(call flat_env,eco_flat_timing_$*,$(call flat_corner,$(word 1,$(subst _, ,$*)))) \
	    FLAT_TOP=rlc_top FLAT_NETLISTS="$(BANK_ECO_SIGNOFF)/layout/final.v $(TOP_ECO_SIGNOFF)/layout/final.v" \
	    FLAT_SDC=$(call flat_sdc,rlc_top,$(word 2,$(subst _, ,$*))) \
	    FLAT_SPEF=$(TOP_ECO_SIGNOFF)/parasitics/$(call flat_corner,$(word 1,$(subst _, ,$*))).spef \
	    FLAT_BLOCKS="u_bank_0 u_bank_1 u_bank_2 u_bank_3" \
	    FLAT_BLOCK_SPEF=$(BANK_ECO_SIGNOFF)/parasitics/$(call flat_corner,$(word 1,$(subst _, ,$*))).spef \
	    timeout $(FLAT_SECONDS) $(CHECK_PNR) scripts/checks/flat_timing.tcl

# ECO figures of each level: banned instances left, instances changed besides the swaps, macros, outline and pins
ECO_BANNED = $(KIT_BUILD)/banned_cells.txt
ECO_REPLACEMENTS = $(KIT_BUILD)/replacements.txt
check-eco_banned_bank:
	@$(RUN_CHECK) eco_banned_bank python3 scripts/checks/eco_figures.py banned --def $(BANK_ECO_RESULTS)/6_final.def \
	    --banned $(ECO_BANNED)
check-eco_banned_top:
	@$(RUN_CHECK) eco_banned_top python3 scripts/checks/eco_figures.py banned --def $(TOP_ECO_RESULTS)/6_final.def \
	    --banned $(ECO_BANNED)
check-eco_changed_bank:
	@$(RUN_CHECK) eco_changed_bank python3 scripts/checks/eco_figures.py changed --start $(BANK_RESULTS)/6_final.def \
	    --final $(BANK_ECO_RESULTS)/6_final.def --replacements $(ECO_REPLACEMENTS) $(addprefix --lef ,$(BANK_LEFS)) --max 5
check-eco_changed_top:
	@$(RUN_CHECK) eco_changed_top python3 scripts/checks/eco_figures.py changed --start $(TOP_RESULTS)/6_final.def \
	    --final $(TOP_ECO_RESULTS)/6_final.def --replacements $(ECO_REPLACEMENTS) $(addprefix --lef ,$(TOP_LEFS)) --max 5
check-eco_macros_bank:
	@$(RUN_CHECK) eco_macros_bank python3 scripts/checks/eco_figures.py macros --start $(BANK_RESULTS)/6_final.def \
	    --final $(BANK_ECO_RESULTS)/6_final.def $(addprefix --lef ,$(BANK_LEFS))
check-eco_macros_top:
	@$(RUN_CHECK) eco_macros_top python3 scripts/checks/eco_figures.py macros --start $(TOP_RESULTS)/6_final.def \
	    --final $(TOP_ECO_RESULTS)/6_final.def $(addprefix --lef ,$(TOP_LEFS))

# Time the bank alone, for the seen-to-fail cases
$(addprefix check-,$(FLAT_BANK_KEYS)): check-flat_bank_%:
	@mkdir -p $(CHECK_VERDICTS)
	@$(RUN_CHECK) flat_bank_$* env $(call flat_env,flat_bank_$*,$(call flat_corner,$(word 1,$(subst _, ,$*)))) \
	    FLAT_TOP=rlc_bank FLAT_NETLISTS=$(FLAT_BANK_NETLIST) FLAT_SDC=$(call flat_sdc,rlc_bank,$(word 2,$(subst _, ,$*))) \
	    FLAT_SPEF=$(FLAT_BANK_SPEF_DIR)/$(call flat_corner,$(word 1,$(subst _, ,$*))).spef \
	    timeout $(FLAT_SECONDS) $(CHECK_PNR) scripts/checks/flat_timing.tcl

# SLVT share
check-slvt_share_bank check-slvt_share_top check-slvt_share_design: check-slvt_share_%:
	@$(RUN_CHECK) slvt_share_$* python3 scripts/checks/layout_rules.py slvt --key slvt_share_$* --level $* \
	    --bank-def $(CHECK_BANK_DEF) --top-def $(CHECK_TOP_DEF) --max 35

# Bank outline
check-bank_utilization:
	@$(RUN_CHECK) bank_utilization python3 scripts/checks/layout_rules.py utilization --key bank_utilization \
	    --def $(CHECK_BANK_DEF) --synth $(CHECK_BANK_SYNTH) $(addprefix --lef ,$(BANK_LEFS)) \
	    --target 50 --grid-height 2.16

check-bank_aspect:
	@$(RUN_CHECK) bank_aspect python3 scripts/checks/layout_rules.py aspect --key bank_aspect --def $(CHECK_BANK_DEF) --ratio 2

# Channels between the bank pairs
check-channel_width:
	@$(RUN_CHECK) channel_width python3 scripts/checks/layout_rules.py channel --key channel_width --def $(CHECK_TOP_DEF) \
	    --lef $(CHECK_BANK_LEF) --block rlc_bank --max 12

# Pin sides
check-pin_sides_bank:
	@$(RUN_CHECK) pin_sides_bank python3 scripts/checks/layout_rules.py pins --key pin_sides_bank --def $(CHECK_BANK_DEF) \
	    --side '*=south' --layer M5

check-pin_sides_top:
	@$(RUN_CHECK) pin_sides_top python3 scripts/checks/layout_rules.py pins --key pin_sides_top --def $(CHECK_TOP_DEF) \
	    --side 'client*=west' --side 'link_*=east' --side 'scan_*=west' --side 'ring_*=west' \
	    --side 'core_clk=north' --side 'core_rst_n=north'

# Routing layers
check-routing_layers_bank:
	@$(RUN_CHECK) routing_layers_bank python3 scripts/checks/layout_rules.py layers --key routing_layers_bank \
	    --def $(CHECK_BANK_DEF) --lef $(CHECK_TECH_LEF) --signal-top M6 --top M6

check-routing_layers_top:
	@$(RUN_CHECK) routing_layers_top python3 scripts/checks/layout_rules.py layers --key routing_layers_top \
	    --def $(CHECK_TOP_DEF) --lef $(CHECK_TECH_LEF) --signal-top M7 --top M9

# Reserved M6 tracks
check-reserved_tracks_bank:
	@$(RUN_CHECK) reserved_tracks_bank env LAYOUT_DB=$(CHECK_BANK_DB) $(CHECK_PNR) flow/rlc_bank/check_reserved.tcl

check-reserved_tracks_top:
	@$(RUN_CHECK) reserved_tracks_top env LAYOUT_DB=$(CHECK_TOP_DB) $(CHECK_PNR) flow/rlc_top/check_reserved.tcl

# Via spacing over the whole GDS of each level, before and after the ECO
# The sign-off command's deck reads some windows of a large die, and misses some gaps at short edges; this measures
# every gap between two cuts of each via layer in all directions (scripts/checks/via_spacing.py).
VIA_SPACING = python3 scripts/checks/via_spacing.py --threads $(CHECK_THREADS)
check-via_spacing_bank:
	@$(RUN_CHECK) via_spacing_bank $(VIA_SPACING) --key via_spacing_bank --gds $(CHECK_BANK_GDS) \
	    --markers $(CHECK_VERDICTS)/via_spacing_bank.txt
check-via_spacing_top:
	@$(RUN_CHECK) via_spacing_top $(VIA_SPACING) --key via_spacing_top --gds $(CHECK_TOP_GDS) \
	    --markers $(CHECK_VERDICTS)/via_spacing_top.txt
check-eco_via_spacing_bank:
	@$(RUN_CHECK) eco_via_spacing_bank $(VIA_SPACING) --key eco_via_spacing_bank --gds $(CHECK_BANK_ECO_GDS) \
	    --markers $(CHECK_VERDICTS)/eco_via_spacing_bank.txt
check-eco_via_spacing_top:
	@$(RUN_CHECK) eco_via_spacing_top $(VIA_SPACING) --key eco_via_spacing_top --gds $(CHECK_TOP_ECO_GDS) \
	    --markers $(CHECK_VERDICTS)/eco_via_spacing_top.txt

# Clock at the bank boundary
check-bank_clock_boundary:
	@$(RUN_CHECK) bank_clock_boundary $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-clock-boundary

bank-clock-boundary:
	@mkdir -p $(CHECK_VERDICTS)/clock
	rm -f $(CHECK_VERDICTS)/clock/*.rpt
	@for pair in $(TOP_CORNERS); do corner=$${pair%%:*}; \
	    echo "clock report: rlc_top at $$corner"; \
	    TOP_DB=$(CHECK_TOP_DB) TOP_SDC=$(TOP_SDC) TOP_CORNER=$$corner PLATFORM_DIR=$(ASAP7) \
	    TOP_LIBS="$(call top_corner_libs,$${pair##*:}) $(TOP_VIEWS)/rlc_bank_$$corner.lib" \
	    TOP_BANK_CLOCK=$(CHECK_BANK_CLOCK_DIR)/6_final_clock_$$corner.rpt TOP_REPORT=$(CHECK_VERDICTS)/clock/top_clock_$$corner.rpt \
	    $(if $(CHECK_TOP_SPEF_DIR),TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/$${pair##*:}.spef) \
	    $(CHECK_PNR) flow/rlc_top/clock_report.tcl > $(CHECK_VERDICTS)/clock/top_clock_$$corner.log 2>&1 \
	        || { tail -5 $(CHECK_VERDICTS)/clock/top_clock_$$corner.log; exit 1; }; \
	done
	python3 scripts/checks/bank_clock_offset.py --key bank_clock_boundary --banks 4 --bound 30 \
	    $(foreach corner,slow typical fast,$(CHECK_VERDICTS)/clock/top_clock_$(corner).rpt)

# Gate-level runs
check-gate_scan_shift:
	@$(RUN_CHECK) gate_scan_shift $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-scan-shift

check-gate_four_state:
	@$(RUN_CHECK) gate_four_state $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-four-state

# Run the seen-to-fail cases
signoff-check-tests:
	@mkdir -p $(CHECK_BUILD)/tests
	@failed=0; \
	for case in $(SIGNOFF_CHECK_CASES); do \
	    sh tests/cases/$$case.sh > $(CHECK_BUILD)/tests/$$case.log 2>&1; \
	    tail -1 $(CHECK_BUILD)/tests/$$case.log; \
	    grep -q "^PASS: $$case$$" $(CHECK_BUILD)/tests/$$case.log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff check tests: FAIL, $$failed of $(words $(SIGNOFF_CHECK_CASES)) cases"; exit 1; fi; \
	echo "signoff check tests: PASS, $(words $(SIGNOFF_CHECK_CASES)) of $(words $(SIGNOFF_CHECK_CASES)) cases"

# Write the reserved-track probes
$(CHECK_BUILD)/tests/bank_reserved_probe.odb: FORCE
	@mkdir -p $(@D)
	LAYOUT_DB=$(CHECK_BANK_DB) PROBE_DB=$@ $(CHECK_PNR) flow/rlc_bank/reserved_probe.tcl > $(@D)/bank_reserved_probe.log 2>&1 \
	    || { tail -5 $(@D)/bank_reserved_probe.log; exit 1; }

$(CHECK_BUILD)/tests/top_reserved_probe.odb: FORCE
	@mkdir -p $(@D)
	LAYOUT_DB=$(CHECK_TOP_DB) PROBE_DB=$@ $(CHECK_PNR) flow/rlc_top/reserved_probe.tcl > $(@D)/top_reserved_probe.log 2>&1 \
	    || { tail -5 $(@D)/top_reserved_probe.log; exit 1; }
