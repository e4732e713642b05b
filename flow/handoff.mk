# Hand-off of both levels

HANDOFF = build/handoff

# Layout of each level, the final stage of its flow unless named otherwise
# To hand off another build, such as the ECO's, name its files and the target that made them.
HANDOFF_BANK_ORIGIN ?= make bank-final
HANDOFF_BANK_GDS ?= $(BANK_RESULTS)/6_final.gds
HANDOFF_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
HANDOFF_BANK_DEF ?= $(BANK_RESULTS)/6_final.def
HANDOFF_BANK_SCAN ?= $(BANK_RESULTS)/scan_chains.txt
HANDOFF_TOP_ORIGIN ?= make top-final
HANDOFF_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
HANDOFF_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
HANDOFF_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
HANDOFF_TOP_SCAN ?= $(TOP_RESULTS)/scan_chains.txt

# Bank views: the abstract that the top reads, and the timing views and clock reports of make bank-views
# The top's flow copies the timing views and clock reports into its own folder, and those copies must equal the
# ones handed off.
HANDOFF_BANK_LEF ?= $(TOP_VIEWS)/rlc_bank.lef
HANDOFF_BANK_VIEWS ?= $(BANK_RESULTS)
HANDOFF_BANK_CLOCK_DIR ?= $(BANK_REPORTS)
HANDOFF_TOP_BANK_VIEWS ?= $(TOP_VIEWS)

# Parasitics of each level's sign-off run, one file a corner
HANDOFF_BANK_SPEF_DIR ?= $(BANK_SIGNOFF)/parasitics
HANDOFF_TOP_SPEF_DIR ?= $(TOP_SIGNOFF)/parasitics

HANDOFF_ECO_SCRIPTS ?=

HANDOFF_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_MODES = func shift
handoff_view = $(firstword $(subst :, ,$(1)))
handoff_corner = $(lastword $(subst :, ,$(1)))

# Files of both levels, as NAME SOURCE ORIGIN
HANDOFF_MADE_BY_PINS = pin order, written from the DEF by scripts/handoff/pin_order.py
handoff_spef = $(foreach pair,$(HANDOFF_CORNERS),--file $(1)/$(1)_$(call handoff_corner,$(pair)).spef \
    $(2)/$(call handoff_corner,$(pair)).spef \
    "parasitics at $(call handoff_corner,$(pair)), from the sign-off run's parasitics folder (signoff run signoff/$(1).toml)")
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),--file $(1)/$(1)_$(mode).sdc constraints/$(1)_$(mode).sdc "constraints, $(mode) mode")
HANDOFF_BANK_FILES = --file rlc_bank/rlc_bank.lef $(HANDOFF_BANK_LEF) \
        "abstract that the top reads (make top-views, flow/rlc_top/bank_abstract.tcl)" \
    $(foreach pair,$(HANDOFF_CORNERS),--file rlc_bank/rlc_bank_$(call handoff_corner,$(pair)).lib \
        $(HANDOFF_BANK_VIEWS)/rlc_bank_$(call handoff_view,$(pair)).lib \
        "timing view at $(call handoff_corner,$(pair)), func mode (make bank-views, flow/rlc_bank/timing_view.tcl)") \
    $(foreach pair,$(HANDOFF_CORNERS),--file rlc_bank/rlc_bank_clock_$(call handoff_corner,$(pair)).rpt \
        $(HANDOFF_BANK_CLOCK_DIR)/6_final_clock_$(call handoff_view,$(pair)).rpt \
        "clock insertion at the port registers at $(call handoff_corner,$(pair)) (make bank-views)") \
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
