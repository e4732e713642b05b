# Bank flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
ASAP7 = $(FLOW_HOME)/platforms/asap7

# Bank settings
BANK_PENDING_FILLS ?=
BANK_PARAMETERS = $(if $(BANK_PENDING_FILLS),PENDING_FILLS=$(BANK_PENDING_FILLS))
BANK_BUILD = build/rlc_bank
BANK_RESULTS = $(BANK_BUILD)/results/asap7/rlc_bank/base
BANK_REPORTS = $(BANK_BUILD)/reports/asap7/rlc_bank/base
BANK_STAMPS = $(BANK_BUILD)/stamps
BANK_CONFIG = flow/rlc_bank/config.mk
BANK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rlc_bank.json"))["files"]))')
BANK_SDC = constraints/rlc_bank_func.sdc
BANK_SHIFT_SDC = constraints/rlc_bank_shift.sdc
BANK_NETLIST = $(BANK_BUILD)/synth/rlc_bank.v

# Cells that the bank never uses
# DFFHQx4 and the other flops without a scan twin are barred, as are the kit's small and drive-1 cells.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Slow-corner libraries for synthesis, every Vt, the SRAMs last
BANK_VTS = LVT RVT SLVT
BANK_SYNTH_LIBS = $(foreach vt,$(BANK_VTS),$(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
BANK_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeram7_128x64.lib
BANK_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_128x64.lef

# Layout steps of OpenROAD-flow-scripts, in the bank's build folder
BANK_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) \
    WORK_HOME=$(abspath $(BANK_BUILD)) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS="$(BANK_DONT_USE)"

BANK_FLOORPLAN_INPUTS = $(BANK_NETLIST) $(BANK_SDC) $(BANK_CONFIG) $(addprefix flow/rlc_bank/, \
    footprint.tcl reserve.tcl geometry.tcl pins.tcl macros.tcl pdn.tcl pads.tcl scan_swap.tcl)
BANK_PLACE_INPUTS = $(BANK_RESULTS)/2_floorplan.odb $(BANK_CONFIG) flow/rlc_bank/scan_stitch.tcl flow/rlc_bank/report_place.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final bank-views bank-signoff bank-route-check-test bank-vt bank-check bank-check-test bank-sdc bank-equivalence bank-image bank-early top-synth top-early ci-flow clean-bank FORCE

bank-synth: $(BANK_NETLIST) bank-vt
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-place: $(BANK_RESULTS)/3_place.odb
bank-cts: $(BANK_RESULTS)/4_cts.odb
bank-grt: $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_route.odb
bank-final: $(BANK_RESULTS)/6_final.gds
bank-views: $(BANK_RESULTS)/rlc_bank.lef

# Stamp each stage's inputs
$(BANK_STAMPS)/synth.hash: FORCE
	@STAMP_VALUES="$(BANK_PARAMETERS) $(BANK_DONT_USE) $(BANK_VTS)" scripts/stamp.sh $@ $(BANK_RTL) $(BANK_SDC) $(TOOLS_DIR)/synth.tcl
$(BANK_STAMPS)/floorplan.hash: $(BANK_NETLIST) FORCE
	@STAMP_VALUES="$(BANK_DONT_USE)" scripts/stamp.sh $@ $(BANK_FLOORPLAN_INPUTS)
$(BANK_STAMPS)/place.hash: $(BANK_RESULTS)/2_floorplan.odb FORCE
	@STAMP_VALUES="$(BANK_DONT_USE)" scripts/stamp.sh $@ $(BANK_PLACE_INPUTS)

# Synthesize
$(BANK_NETLIST): $(BANK_STAMPS)/synth.hash
	@echo "synthesis: rlc_bank $(BANK_PARAMETERS)"
	@mkdir -p $(@D)
	@SYNTH_TOP=rlc_bank SYNTH_FILES="$(BANK_RTL)" SYNTH_PARAMS="$(BANK_PARAMETERS)" \
	SYNTH_LIBS="$(BANK_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(BANK_MACRO_LIBS)" SYNTH_LEFS="$(BANK_LEFS)" \
	SYNTH_DONT_USE="$(BANK_DONT_USE) SDF*" SYNTH_SDC=$(BANK_SDC) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_OUT=$(abspath $@).tmp SYNTH_REPORTS=$(abspath $(@D)) SYNTH_STAGES=$(abspath $(@D))/stages \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@if grep -E "$(SYNTH_SDC_WARNINGS)" $(@D)/synth.log; then echo "synthesis: SDC warnings, see $(@D)/synth.log"; exit 1; fi
	@mv $@.tmp $@
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt

bank-vt: $(BANK_NETLIST)
	python3 scripts/vt_share.py $(BANK_NETLIST)

# Floorplan: macros, pins, power grid and scan flops
$(BANK_RESULTS)/2_floorplan.odb: $(BANK_STAMPS)/floorplan.hash
	@echo "floorplan: rlc_bank"
	@mkdir -p $(BANK_RESULTS)
	rm -f $@
	cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	@$(BANK_ORFS) do-1_synth do-floorplan > $(BANK_BUILD)/floorplan.log 2>&1 || { tail -20 $(BANK_BUILD)/floorplan.log; exit 1; }
	@grep -E "^Scan swap|^Supply pads" $(BANK_BUILD)/floorplan.log

# Placement: global placement, scan stitching, repair and legalization
$(BANK_RESULTS)/3_place.odb: $(BANK_STAMPS)/place.hash
	@echo "placement: rlc_bank"
	rm -f $@ $(BANK_RESULTS)/3_place.def
	@$(BANK_ORFS) do-place > $(BANK_BUILD)/place.log 2>&1 || { tail -20 $(BANK_BUILD)/place.log; exit 1; }
	@grep -E "^Scan chains|^Scan enable|^Net  |^Percentage drop" $(BANK_BUILD)/place.log
	@head -3 $(BANK_REPORTS)/3_place_setup.rpt

# Layout steps from the clock tree on, with the settings of route.mk
# The tree's skew bound of 25 ps keeps the port registers within the 30 ps around their mean arrival that
# sign-off allows. The tree is built of SLVT buffers, which took its insertion at SS from 290 to 200 ps: the
# 5% derates weigh on the reference register of every port budget without reconvergence credit, and with
# the slower tree the input ports could not meet setup at SS and hold at FF together.
BANK_CLOCK_SKEW = 25
BANK_CLOCK_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
BANK_ROUTE_SECONDS = 2400
BANK_ROUTE_CONFIG = flow/rlc_bank/route.mk
BANK_ORFS_ROUTE = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(BANK_ROUTE_CONFIG)) \
    WORK_HOME=$(abspath $(BANK_BUILD)) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS="$(BANK_DONT_USE)" \
    CTS_ARGS="$(call pnr_cts_args,$(BANK_CLOCK_SKEW)) -buf_list {$(BANK_CLOCK_BUFFERS)}" DETAILED_ROUTE_ARGS="$(call pnr_route_args,$(BANK_ROUTE_SECONDS))"

# Libraries of one corner (SS, TT or FF), every Vt, the SRAMs last
bank_corner_libs = $(subst _SS_,_$(1)_,$(BANK_SYNTH_LIBS)) $(BANK_MACRO_LIBS)
BANK_CORNERS = slow:SS typical:TT fast:FF

BANK_CTS_INPUTS = $(BANK_RESULTS)/3_place.odb $(BANK_CONFIG) $(BANK_ROUTE_CONFIG) $(BANK_SDC) \
    $(addprefix flow/rlc_bank/, cts_prepare.tcl cts_repair.tcl clock_report.tcl clock_latency.tcl)
BANK_GRT_INPUTS = $(BANK_RESULTS)/4_cts.odb $(BANK_CONFIG) $(BANK_ROUTE_CONFIG) flow/rlc_bank/report_route.tcl
BANK_ROUTE_INPUTS = $(BANK_RESULTS)/5_1_grt.odb $(BANK_CONFIG) $(BANK_ROUTE_CONFIG) flow/rlc_bank/check_reserved.tcl \
    flow/rlc_bank/route_eco.tcl
BANK_FINAL_INPUTS = $(BANK_RESULTS)/5_route.odb $(BANK_CONFIG) $(BANK_ROUTE_CONFIG) flow/rlc_bank/report_final.tcl
BANK_VIEW_INPUTS = $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.spef $(BANK_SDC) flow/rlc_bank/timing_view.tcl \
    flow/rlc_bank/clock_latency.tcl \
    flow/rlc_top/bank_abstract.tcl

$(BANK_STAMPS)/cts.hash: $(BANK_RESULTS)/3_place.odb FORCE
	@STAMP_VALUES="$(BANK_DONT_USE) $(call pnr_cts_args,$(BANK_CLOCK_SKEW)) $(BANK_CLOCK_BUFFERS)" scripts/stamp.sh $@ $(BANK_CTS_INPUTS)
$(BANK_STAMPS)/grt.hash: $(BANK_RESULTS)/4_cts.odb FORCE
	@STAMP_VALUES="$(BANK_DONT_USE)" scripts/stamp.sh $@ $(BANK_GRT_INPUTS)
$(BANK_STAMPS)/route.hash: $(BANK_RESULTS)/5_1_grt.odb FORCE
	@STAMP_VALUES="$(BANK_DONT_USE) $(call pnr_route_args,$(BANK_ROUTE_SECONDS))" scripts/stamp.sh $@ $(BANK_ROUTE_INPUTS)
$(BANK_STAMPS)/final.hash: $(BANK_RESULTS)/5_route.odb FORCE
	@STAMP_VALUES="$(BANK_DONT_USE)" scripts/stamp.sh $@ $(BANK_FINAL_INPUTS)
$(BANK_STAMPS)/views.hash: $(BANK_RESULTS)/6_final.gds FORCE
	@scripts/stamp.sh $@ $(BANK_VIEW_INPUTS)

# Clock tree, SRAM clocks on the register tree, and setup and hold repair at SS and FF
$(BANK_RESULTS)/4_cts.odb: $(BANK_STAMPS)/cts.hash
	@echo "clock tree: rlc_bank"
	rm -f $@
	@$(BANK_ORFS_ROUTE) do-cts > $(BANK_BUILD)/cts.log 2>&1 || { tail -20 $(BANK_BUILD)/cts.log; exit 1; }
	@grep -E "^Clock tree|^worst slack|^tns" $(BANK_BUILD)/cts.log
	@for pair in $(BANK_CORNERS); do corner=$${pair%%:*}; \
	    BANK_DB=$@ BANK_SDC=$(BANK_SDC) BANK_CORNER=$$corner BANK_LIBS="$(call bank_corner_libs,$${pair##*:})" \
	    BANK_REPORT=$(BANK_REPORTS)/4_cts_clock_$$corner.rpt PLATFORM_DIR=$(ASAP7) \
	    $(PNR_SCRIPT) flow/rlc_bank/clock_report.tcl > $(BANK_BUILD)/cts_clock_$$corner.log 2>&1 \
	        || { tail -20 $(BANK_BUILD)/cts_clock_$$corner.log; rm -f $@; exit 1; }; \
	    grep -E "^Port registers" $(BANK_BUILD)/cts_clock_$$corner.log; \
	done

# Global route with timing repair and antenna repair
$(BANK_RESULTS)/5_1_grt.odb: $(BANK_STAMPS)/grt.hash
	@echo "global route: rlc_bank"
	rm -f $@
	@$(BANK_ORFS_ROUTE) do-5_1_grt > $(BANK_BUILD)/grt.log 2>&1 || { tail -20 $(BANK_BUILD)/grt.log; exit 1; }
	@grep -E "^Total|overflow" $(BANK_BUILD)/grt.log | tail -4
	@head -4 $(BANK_REPORTS)/5_1_grt_timing.rpt

# Detailed route on M2 to M6 and filler cells, then the check of the reserved M6 tracks
$(BANK_RESULTS)/5_route.odb: $(BANK_STAMPS)/route.hash
	@echo "detailed route: rlc_bank"
	rm -f $@
	@$(BANK_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BANK_BUILD)/route.log 2>&1 \
	    || { tail -20 $(BANK_BUILD)/route.log; exit 1; }
	@grep -E "^Route ECO|violations|Total wire length" $(BANK_BUILD)/route.log | tail -6
	@LAYOUT_DB=$@ $(PNR_SCRIPT) flow/rlc_bank/check_reserved.tcl > $(BANK_BUILD)/reserved.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(BANK_BUILD)/reserved.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# Final report, DEF, netlist and GDS
$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.def $(BANK_RESULTS)/6_final.v $(BANK_RESULTS)/6_final.spef: $(BANK_RESULTS)/6_final.gds
$(BANK_RESULTS)/6_final.gds: $(BANK_STAMPS)/final.hash
	@echo "final: rlc_bank"
	rm -f $@ $(BANK_RESULTS)/6_final.odb
	@$(BANK_ORFS_ROUTE) do-finish > $(BANK_BUILD)/final.log 2>&1 || { tail -20 $(BANK_BUILD)/final.log; exit 1; }
	@grep -E "^Final|^Design area" $(BANK_BUILD)/final.log
	@$(BANK_ORFS_ROUTE) do-gds > $(BANK_BUILD)/gds.log 2>&1 || { tail -20 $(BANK_BUILD)/gds.log; exit 1; }
	@ls -l $@

# Views for the top: abstract with the reserved M6 tracks open, and one timing view a corner, each in a session of its own
$(BANK_RESULTS)/rlc_bank.lef $(BANK_RESULTS)/rlc_bank_slow.lib $(BANK_RESULTS)/rlc_bank_typical.lib \
$(BANK_RESULTS)/rlc_bank_fast.lib &: $(BANK_STAMPS)/views.hash
	@echo "views: rlc_bank from its final database"
	@BANK_DB=$(BANK_RESULTS)/6_final.odb TOP_VIEWS=$(BANK_RESULTS) \
	    $(PNR_SCRIPT) flow/rlc_top/bank_abstract.tcl > $(BANK_BUILD)/views.log 2>&1 || { tail -20 $(BANK_BUILD)/views.log; exit 1; }
	@for pair in $(BANK_CORNERS); do corner=$${pair%%:*}; \
	    BANK_DB=$(BANK_RESULTS)/6_final.odb BANK_SPEF=$(BANK_RESULTS)/6_final.spef BANK_SDC=$(BANK_SDC) \
	    BANK_CORNER=$$corner BANK_LIBS="$(call bank_corner_libs,$${pair##*:})" BANK_VIEWS=$(BANK_RESULTS) \
	    BANK_REPORT=$(BANK_REPORTS)/6_final_clock_$$corner.rpt \
	    $(PNR_SCRIPT) flow/rlc_bank/timing_view.tcl >> $(BANK_BUILD)/views.log 2>&1 || { tail -20 $(BANK_BUILD)/views.log; exit 1; }; \
	done
	@grep -E "^Bank abstract|^Bank timing view|^Port registers|^worst slack" $(BANK_BUILD)/views.log

# The reserved-track check must refuse a routed bank with one wire on a reserved track
bank-route-check-test: $(BANK_RESULTS)/5_route.odb
	@mkdir -p $(BANK_BUILD)/tests
	@LAYOUT_DB=$< PROBE_DB=$(BANK_BUILD)/tests/reserved_probe.odb $(PNR_SCRIPT) flow/rlc_bank/reserved_probe.tcl \
	    > $(BANK_BUILD)/tests/reserved_probe.log 2>&1 || { tail -5 $(BANK_BUILD)/tests/reserved_probe.log; exit 1; }
	@if LAYOUT_DB=$(BANK_BUILD)/tests/reserved_probe.odb $(PNR_SCRIPT) flow/rlc_bank/check_reserved.tcl \
	    > $(BANK_BUILD)/tests/reserved_check.log 2>&1; then \
	    echo "FAIL: the reserved-track check passed a wire on a reserved track"; exit 1; fi
	@grep -E "^FAIL" $(BANK_BUILD)/tests/reserved_check.log && echo "PASS: the reserved-track check refused the probe"

# Whole sign-off of the final layout
bank-signoff: $(BANK_RESULTS)/6_final.gds
	signoff run signoff/rlc_bank.toml -j $(FLOW_THREADS)

# Checks of the placed bank
bank-check: $(BANK_RESULTS)/3_place.odb
	LAYOUT_DB=$(BANK_RESULTS)/3_place.odb $(PNR_SCRIPT) scripts/check_layout.tcl > $(BANK_BUILD)/layout_check.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|check_layout)" $(BANK_BUILD)/layout_check.log; exit $$status
	python3 scripts/check_floorplan.py $(BANK_RESULTS)/3_place.def --config $(BANK_CONFIG) $(addprefix --lef ,$(BANK_LEFS))
	python3 scripts/vt_share.py $(BANK_RESULTS)/3_place.def

bank-check-test: $(BANK_RESULTS)/3_place.odb
	BANK_BUILD=$(BANK_BUILD) FLOW_HOME=$(FLOW_HOME) sh tests/cases/check_floorplan_pin_edge.sh

bank-sdc: $(BANK_RESULTS)/3_place.odb
	for sdc in $(BANK_SDC) $(BANK_SHIFT_SDC); do \
	    BANK_LIBS="$(BANK_SYNTH_LIBS) $(BANK_MACRO_LIBS)" BANK_DB=$(BANK_RESULTS)/3_place.odb BANK_MODE_SDC=$$sdc \
	    $(PNR_SCRIPT) scripts/check_constraints.tcl > $(BANK_BUILD)/constraints_$$(basename $$sdc .sdc).log 2>&1; \
	done
	python3 scripts/read_constraint_check.py $(foreach sdc,$(BANK_SDC) $(BANK_SHIFT_SDC),$(BANK_BUILD)/constraints_$(basename $(notdir $(sdc))).log)

bank-equivalence: $(BANK_RESULTS)/3_place.odb
	@EQ_TOP=rlc_bank EQ_PARAMETERS="$(BANK_PARAMETERS)" EQ_REMOVED_PORTS=scan_out EQ_THREADS=$(FLOW_THREADS) \
	    $(EQUIVALENCE_RUN) $(EQUIVALENCE_JOBS)/rlc_bank.yaml $(BANK_BUILD)/equivalence $(BANK_RESULTS)/3_place.v \
	    $(dir $(BANK_NETLIST))stages $(BANK_SYNTH_LIBS) $(BANK_MACRO_LIBS) -- $(BANK_RTL)

bank-image: $(BANK_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(BANK_LEFS)" IMAGE_DEF=$(BANK_RESULTS)/3_place.def IMAGE_RESOLUTION=0.15 \
	    IMAGE_OUT=$(BANK_REPORTS)/3_place.png openroad -exit -no_init scripts/layout_image.tcl > $(BANK_BUILD)/image.log 2>&1 \
	    || { tail -5 $(BANK_BUILD)/image.log; exit 1; }
	@echo "picture: $(BANK_REPORTS)/3_place.png"

bank-early: $(BANK_RESULTS)/3_place.odb
	signoff run -j $(FLOW_THREADS) signoff/rlc_bank.toml --early $(BANK_RESULTS)/3_place.def

# Top synthesis with the bank as a black box, for the early check of the top's constraints
TOP_BUILD = build/rlc_top
TOP_NETLIST = $(TOP_BUILD)/synth/rlc_top.v
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rlc_top.json"))["files"]))')
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

$(TOP_BUILD)/stamps/synth.hash: FORCE
	@STAMP_VALUES="$(TOP_DONT_USE) $(BANK_VTS)" scripts/stamp.sh $@ $(TOP_RTL) constraints/rlc_top_func.sdc $(TOOLS_DIR)/synth.tcl

$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth.hash
	@echo "synthesis: rlc_top, rlc_bank as a black box"
	@mkdir -p $(@D)
	@SYNTH_TOP=rlc_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=rlc_bank \
	SYNTH_LIBS="$(BANK_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(ASAP7)/lib/NLDM/fakeregfile_128x64.lib" SYNTH_LEFS="$(BANK_LEFS) $(ASAP7)/lef/fakeregfile_128x64.lef" \
	SYNTH_DONT_USE="$(TOP_DONT_USE) SDF*" SYNTH_SDC=constraints/rlc_top_func.sdc SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_OUT=$(abspath $@).tmp SYNTH_REPORTS=$(abspath $(@D)) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@if grep -E "$(SYNTH_SDC_WARNINGS)" $(@D)/synth.log; then echo "synthesis: SDC warnings, see $(@D)/synth.log"; exit 1; fi
	@mv $@.tmp $@
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt

top-synth: $(TOP_NETLIST)

top-early: $(TOP_NETLIST)
	signoff run -j $(FLOW_THREADS) signoff/rlc_top.toml --early $(TOP_NETLIST)

clean-bank:
	rm -rf $(BANK_BUILD)

# Flow check for CI: the bank from a clean build folder through placement, then its checks
ci-flow:
	rm -rf $(BANK_BUILD)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) bank-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) bank-check bank-check-test bank-sdc bank-equivalence
