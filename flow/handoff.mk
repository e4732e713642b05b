# Hand-off of both levels

HANDOFF = build/handoff

# Layout of each level: the released build is the kit-update ECO's
# To hand off another build, such as the frozen one, name its files and the target that made them. The ECO keeps
# the scan chains, so their order comes from the frozen placement.
HANDOFF_BANK_ORIGIN ?= make bank-eco
HANDOFF_BANK_GDS ?= $(BANK_ECO_RESULTS)/6_final.gds
HANDOFF_BANK_NETLIST ?= $(BANK_ECO_RESULTS)/6_final.v
HANDOFF_BANK_DEF ?= $(BANK_ECO_RESULTS)/6_final.def
HANDOFF_BANK_SCAN ?= $(BANK_RESULTS)/scan_chains.txt
HANDOFF_TOP_ORIGIN ?= make top-eco
HANDOFF_TOP_GDS ?= $(TOP_ECO_RESULTS)/6_final.gds
HANDOFF_TOP_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v
HANDOFF_TOP_DEF ?= $(TOP_ECO_RESULTS)/6_final.def
HANDOFF_TOP_SCAN ?= $(TOP_RESULTS)/scan_chains.txt

# Bank views: the abstract that the top reads, and the timing views and clock reports of make bank-eco-views
# The top's ECO copies the timing views and clock reports into its own folder, and those copies must equal the
# ones handed off.
HANDOFF_BANK_LEF ?= $(TOP_ECO_VIEWS)/rlc_bank.lef
HANDOFF_BANK_VIEWS ?= $(BANK_ECO_RESULTS)
HANDOFF_BANK_CLOCK_DIR ?= $(BANK_ECO_REPORTS)
HANDOFF_TOP_BANK_VIEWS ?= $(TOP_ECO_VIEWS)
HANDOFF_VIEWS_ORIGIN ?= make bank-eco-views

# Parasitics of each level's ECO sign-off run, one file a corner
HANDOFF_SIGNOFF_SUFFIX ?= _eco
HANDOFF_BANK_SPEF_DIR ?= $(BANK_ECO_SIGNOFF)/parasitics
HANDOFF_TOP_SPEF_DIR ?= $(TOP_ECO_SIGNOFF)/parasitics

# The kit update and the ECO
HANDOFF_ECO_SCRIPTS ?= scripts/kit_update.py flow/kit.mk flow/eco.mk flow/eco/eco_round.tcl flow/eco/abstract_update.tcl \
    flow/eco/clock_sinks.tcl $(ECO_ROUTED_REPAIR_TCL)

HANDOFF_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_MODES = func shift
handoff_view = $(firstword $(subst :, ,$(1)))
handoff_corner = $(lastword $(subst :, ,$(1)))

# Files of both levels, as NAME SOURCE ORIGIN
HANDOFF_MADE_BY_PINS = pin order, written from the DEF by scripts/handoff/pin_order.py
handoff_spef = $(foreach pair,$(HANDOFF_CORNERS),--file $(1)/$(1)_$(call handoff_corner,$(pair)).spef \
    $(2)/$(call handoff_corner,$(pair)).spef \
    "parasitics at $(call handoff_corner,$(pair)), from the sign-off run's parasitics folder (signoff run signoff/$(1)$(HANDOFF_SIGNOFF_SUFFIX).toml)")
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),--file $(1)/$(1)_$(mode).sdc constraints/$(1)_$(mode).sdc "constraints, $(mode) mode")
HANDOFF_BANK_FILES = --file rlc_bank/rlc_bank.lef $(HANDOFF_BANK_LEF) \
        "abstract that the top reads ($(HANDOFF_VIEWS_ORIGIN), flow/rlc_top/bank_abstract.tcl)" \
    $(foreach pair,$(HANDOFF_CORNERS),--file rlc_bank/rlc_bank_$(call handoff_corner,$(pair)).lib \
        $(HANDOFF_BANK_VIEWS)/rlc_bank_$(call handoff_view,$(pair)).lib \
        "timing view at $(call handoff_corner,$(pair)), func mode ($(HANDOFF_VIEWS_ORIGIN), flow/rlc_bank/timing_view.tcl)") \
    $(foreach pair,$(HANDOFF_CORNERS),--file rlc_bank/rlc_bank_clock_$(call handoff_corner,$(pair)).rpt \
        $(HANDOFF_BANK_CLOCK_DIR)/6_final_clock_$(call handoff_view,$(pair)).rpt \
        "clock insertion at the port registers at $(call handoff_corner,$(pair)) ($(HANDOFF_VIEWS_ORIGIN))") \
    --file rlc_bank/rlc_bank.gds $(HANDOFF_BANK_GDS) "GDS ($(HANDOFF_BANK_ORIGIN))" \
    --file rlc_bank/rlc_bank.v $(HANDOFF_BANK_NETLIST) "netlist without fill, tap and decap cells ($(HANDOFF_BANK_ORIGIN))" \
    $(call handoff_spef,rlc_bank,$(HANDOFF_BANK_SPEF_DIR)) $(call handoff_sdc,rlc_bank) \
    --pins rlc_bank/rlc_bank_pins.txt $(HANDOFF_BANK_DEF) rlc_bank "$(HANDOFF_MADE_BY_PINS)" \
    --file rlc_bank/rlc_bank_scan_chains.txt $(HANDOFF_BANK_SCAN) "scan chain order (make bank-place)"
HANDOFF_TOP_FILES = --file rlc_top/rlc_top.gds $(HANDOFF_TOP_GDS) "GDS with the bank's merged in ($(HANDOFF_TOP_ORIGIN))" \
    --file rlc_top/rlc_top.v $(HANDOFF_TOP_NETLIST) "netlist without fill, tap and decap cells ($(HANDOFF_TOP_ORIGIN))" \
    $(call handoff_spef,rlc_top,$(HANDOFF_TOP_SPEF_DIR)) $(call handoff_sdc,rlc_top) \
    --pins rlc_top/rlc_top_pins.txt $(HANDOFF_TOP_DEF) rlc_top "$(HANDOFF_MADE_BY_PINS)" \
    --file rlc_top/rlc_top_scan_chains.txt $(HANDOFF_TOP_SCAN) "scan chain order (make top-place)"
HANDOFF_ECO_FILES = $(foreach script,$(HANDOFF_ECO_SCRIPTS),--file eco/$(notdir $(script)) $(script) "ECO script")

# Bank views and the top's copies of them
HANDOFF_SAME = $(foreach pair,$(HANDOFF_CORNERS), \
    --same $(HANDOFF_BANK_VIEWS)/rlc_bank_$(call handoff_view,$(pair)).lib \
        $(HANDOFF_TOP_BANK_VIEWS)/rlc_bank_$(call handoff_view,$(pair)).lib \
    --same $(HANDOFF_BANK_CLOCK_DIR)/6_final_clock_$(call handoff_view,$(pair)).rpt \
        $(HANDOFF_TOP_BANK_VIEWS)/rlc_bank_clock_$(call handoff_view,$(pair)).rpt)

.PHONY: handoff handoff-test

# Copy every file and write the manifest
# Nothing here runs a layout step. A missing source stops the target with its path, and the stage that makes it
# has to be run first.
handoff:
	@echo "handoff: rlc_bank from $(HANDOFF_BANK_ORIGIN), rlc_top from $(HANDOFF_TOP_ORIGIN)"
	@python3 scripts/handoff/collect.py --out $(HANDOFF) $(HANDOFF_BANK_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_ECO_FILES) \
	    $(HANDOFF_SAME)

# The hand-off must refuse a missing source, a missing ECO script, other bank views at the top and a pin off the edges
handoff-test:
	sh tests/cases/handoff_sources.sh
