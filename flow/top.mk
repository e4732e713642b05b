# Top flow

TOP_THREADS ?= 4
TOP_RESULTS = $(TOP_BUILD)/results/asap7/rlc_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/rlc_top/base
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_VIEWS = $(TOP_BUILD)/views
TOP_CONFIG = flow/rlc_top/config.mk
TOP_SDC = constraints/rlc_top_func.sdc

# Netlist for the layout, synthesized against the bank's timing view rather than an empty box
TOP_LAYOUT_RTL = $(filter-out rtl/bank/%,$(TOP_RTL))
TOP_LAYOUT_NETLIST = $(TOP_BUILD)/netlist/rlc_top.v

# Libraries: every Vt at each corner, the macros last
TOP_SLOW_LIBS = $(BANK_SYNTH_LIBS)
TOP_FAST_LIBS = $(subst _SS_,_FF_,$(BANK_SYNTH_LIBS))
TOP_TYPICAL_LIBS = $(subst _SS_,_TT_,$(BANK_SYNTH_LIBS))
TOP_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(TOP_VIEWS)/rlc_bank_slow.lib
TOP_LEFS = $(filter-out %/fakeram_256x128.lef %/fakeram7_128x64.lef,$(BANK_LEFS)) \
    $(ASAP7)/lef/fakeregfile_128x64.lef $(TOP_VIEWS)/rlc_bank.lef

# Layout steps of OpenROAD-flow-scripts, in the top's build folder
TOP_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
    WORK_HOME=$(abspath $(TOP_BUILD)) NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS="$(TOP_DONT_USE)" \
    TOP_VIEWS=$(abspath $(TOP_VIEWS))

# Bank views: the routed bank's own where its flow has written them, else made here from its placed database
# The routed views carry the bank's clock insertion, which the top's tree needs. CI places the bank only, so it
# takes the placed views, whose timing has ideal clocks.
# The abstract is written here from the routed bank's database, with the script that the bank's flow uses.
BANK_ROUTED_VIEWS = $(addprefix $(BANK_RESULTS)/,rlc_bank_slow.lib rlc_bank_fast.lib rlc_bank_typical.lib)
BANK_CLOCK_REPORTS = $(foreach corner,slow typical fast,$(BANK_REPORTS)/6_final_clock_$(corner).rpt)
TOP_VIEW_SOURCE = $(if $(filter 7,$(words $(wildcard $(BANK_RESULTS)/6_final.odb $(BANK_ROUTED_VIEWS) $(BANK_CLOCK_REPORTS)))),routed,placed)
ifeq ($(TOP_VIEW_SOURCE),routed)
TOP_VIEW_INPUTS = $(BANK_RESULTS)/6_final.odb $(BANK_ROUTED_VIEWS) $(BANK_CLOCK_REPORTS) flow/rlc_top/bank_abstract.tcl
else
TOP_VIEW_INPUTS = $(TOP_VIEWS)/rlc_bank_place.odb $(BANK_SDC) flow/rlc_top/bank_abstract.tcl flow/rlc_top/bank_model.tcl
endif
TOP_FLOORPLAN_INPUTS = $(TOP_LAYOUT_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_VIEWS)/rlc_bank.lef $(addprefix flow/rlc_top/, \
    dont_use.tcl geometry.tcl pins.tcl macros.tcl reserve.tcl regions.tcl channel.tcl pdn.tcl post_floorplan.tcl \
    scan_swap.tcl fill_taps.tcl post_tapcell.tcl fill_tap_place.tcl post_pdn.tcl)
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(addprefix flow/rlc_top/, \
    scan_stitch.tcl repair_place.tcl report_place.tcl)

.PHONY: top-views top-netlist top-netlist-check top-floorplan top-place top-route-estimate top-picture top-check top-place-early \
    top-cts top-grt top-route top-final top-route-check-test top-ir-estimate clean-top

top-views: $(TOP_VIEWS)/rlc_bank.lef
top-netlist: $(TOP_LAYOUT_NETLIST) top-netlist-check
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# Stamp each stage's inputs
# The bank's placed database is copied first, so that the views and the stamp read the same file.
$(TOP_VIEWS)/rlc_bank_place.odb: $(BANK_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@
# The routed views are stamped by content only, and never made from here, so that the top does not start the bank's
# route.
$(TOP_STAMPS)/views.hash: $(if $(filter placed,$(TOP_VIEW_SOURCE)),$(TOP_VIEWS)/rlc_bank_place.odb) FORCE
	@STAMP_VALUES=$(TOP_VIEW_SOURCE) scripts/stamp.sh $@ $(TOP_VIEW_INPUTS)
$(TOP_STAMPS)/netlist.hash: $(TOP_VIEWS)/rlc_bank.lef FORCE
	@STAMP_VALUES="$(TOP_DONT_USE) $(BANK_VTS)" scripts/stamp.sh $@ $(TOP_LAYOUT_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl \
	    $(TOP_VIEWS)/rlc_bank.lef $(TOP_VIEWS)/rlc_bank_slow.lib
$(TOP_STAMPS)/floorplan.hash: $(TOP_LAYOUT_NETLIST) FORCE
	@STAMP_VALUES="$(TOP_DONT_USE)" scripts/stamp.sh $@ $(TOP_FLOORPLAN_INPUTS)
$(TOP_STAMPS)/place.hash: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@STAMP_VALUES="$(TOP_DONT_USE)" scripts/stamp.sh $@ $(TOP_PLACE_INPUTS)

# Write the routed bank's abstract and take its timing views and clock insertion, or write the views from its
# placed database, one corner a session
$(TOP_VIEWS)/rlc_bank.lef $(TOP_VIEWS)/rlc_bank_slow.lib $(TOP_VIEWS)/rlc_bank_fast.lib $(TOP_VIEWS)/rlc_bank_typical.lib &: $(TOP_STAMPS)/views.hash
ifeq ($(TOP_VIEW_SOURCE),routed)
	@echo "views: rlc_bank from its routed layout"
	@mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/rlc_bank_clock_*.rpt
	@BANK_DB=$(BANK_RESULTS)/6_final.odb TOP_VIEWS=$(TOP_VIEWS) \
	$(PNR_SCRIPT) flow/rlc_top/bank_abstract.tcl > $(TOP_BUILD)/views.log 2>&1 || { tail -20 $(TOP_BUILD)/views.log; exit 1; }
	@grep -E "^Bank abstract" $(TOP_BUILD)/views.log
	for view in $(BANK_ROUTED_VIEWS); do cp $$view $(TOP_VIEWS)/$$(basename $$view).tmp \
	    && mv $(TOP_VIEWS)/$$(basename $$view).tmp $(TOP_VIEWS)/$$(basename $$view); done
	for corner in slow typical fast; do cp $(BANK_REPORTS)/6_final_clock_$$corner.rpt $(TOP_VIEWS)/rlc_bank_clock_$$corner.rpt; done
	@head -qn 1 $(TOP_VIEWS)/rlc_bank_clock_*.rpt
else
	rm -f $(TOP_VIEWS)/rlc_bank_clock_*.rpt
	@echo "views: rlc_bank abstract and timing views from its placed database"
	@BANK_DB=$(TOP_VIEWS)/rlc_bank_place.odb TOP_VIEWS=$(TOP_VIEWS) \
	$(PNR_SCRIPT) flow/rlc_top/bank_abstract.tcl > $(TOP_BUILD)/views.log 2>&1 || { tail -20 $(TOP_BUILD)/views.log; exit 1; }
	@BANK_DB=$(TOP_VIEWS)/rlc_bank_place.odb BANK_SDC=$(BANK_SDC) TOP_VIEWS=$(TOP_VIEWS) PLATFORM_DIR=$(ASAP7) \
	TOP_VIEW_CORNER=slow TOP_VIEW_LIBS="$(TOP_SLOW_LIBS) $(BANK_MACRO_LIBS)" \
	$(PNR_SCRIPT) flow/rlc_top/bank_model.tcl >> $(TOP_BUILD)/views.log 2>&1 || { tail -20 $(TOP_BUILD)/views.log; exit 1; }
	@BANK_DB=$(TOP_VIEWS)/rlc_bank_place.odb BANK_SDC=$(BANK_SDC) TOP_VIEWS=$(TOP_VIEWS) PLATFORM_DIR=$(ASAP7) \
	TOP_VIEW_CORNER=fast TOP_VIEW_LIBS="$(TOP_FAST_LIBS) $(BANK_MACRO_LIBS)" \
	$(PNR_SCRIPT) flow/rlc_top/bank_model.tcl >> $(TOP_BUILD)/views.log 2>&1 || { tail -20 $(TOP_BUILD)/views.log; exit 1; }
	@BANK_DB=$(TOP_VIEWS)/rlc_bank_place.odb BANK_SDC=$(BANK_SDC) TOP_VIEWS=$(TOP_VIEWS) PLATFORM_DIR=$(ASAP7) \
	TOP_VIEW_CORNER=typical TOP_VIEW_LIBS="$(TOP_TYPICAL_LIBS) $(BANK_MACRO_LIBS)" \
	$(PNR_SCRIPT) flow/rlc_top/bank_model.tcl >> $(TOP_BUILD)/views.log 2>&1 || { tail -20 $(TOP_BUILD)/views.log; exit 1; }
	@grep -E "^Bank abstract|^Bank timing view|^worst slack" $(TOP_BUILD)/views.log
endif

# Synthesize with the banks as macros
$(TOP_LAYOUT_NETLIST): $(TOP_STAMPS)/netlist.hash
	@echo "synthesis: rlc_top with rlc_bank as a macro"
	@mkdir -p $(@D)
	@SYNTH_TOP=rlc_top SYNTH_FILES="$(TOP_LAYOUT_RTL)" SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SYNTH_LEFS="$(TOP_LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE) SDF*" SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_OUT=$(abspath $@).tmp SYNTH_REPORTS=$(abspath $(@D)) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@if grep -E "$(SYNTH_SDC_WARNINGS)" $(@D)/synth.log; then echo "synthesis: SDC warnings, see $(@D)/synth.log"; exit 1; fi
	@mv $@.tmp $@
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt

top-netlist-check: $(TOP_LAYOUT_NETLIST)
	python3 flow/rlc_top/cell_count.py $(TOP_LAYOUT_NETLIST)
	python3 scripts/vt_share.py $(TOP_LAYOUT_NETLIST)

# Floorplan: macros, pins, regions, power grid and scan flops
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	@echo "floorplan: rlc_top"
	@mkdir -p $(TOP_RESULTS)
	rm -f $@
	cp $(TOP_LAYOUT_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	@$(TOP_ORFS) do-1_synth do-floorplan > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -20 $(TOP_BUILD)/floorplan.log; exit 1; }
	@grep -E "^Pins|^Macros|^Reserved|^Regions|^Channel|^Scan swap: [0-9]|^Fill taps" $(TOP_BUILD)/floorplan.log

# Placement: global placement, scan stitching, repair and legalization
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.hash
	@echo "placement: rlc_top"
	rm -f $@ $(TOP_RESULTS)/3_place.def
	@$(TOP_ORFS) do-place > $(TOP_BUILD)/place.log 2>&1 || { tail -20 $(TOP_BUILD)/place.log; exit 1; }
	@grep -E "^Scan chains: [0-9]|^Scan enable" $(TOP_BUILD)/place.log
	@head -3 $(TOP_REPORTS)/3_place_setup.rpt

# Layout steps from the clock tree on
TOP_CLOCK_SKEW = 25
TOP_ROUTE_SECONDS = 1800
TOP_ROUTE_CONFIG = flow/rlc_top/route.mk
# Clock tree leaves
# Leaf clusters of at most 30 um, and tree cells at most 60 um apart, keep the clock pins' slew under 55 ps at TT,
# so that the kit update's 10% of wire capacitance leaves them under sign-off's 60 ps. With the tool's defaults one
# leaf of a pool line's gated clock drove 44 pins over 37 um (62 ps), and one net of the tree ran 237 um to the
# fill bus's clock gate (72 ps, run 034).
TOP_CTS_OPTIONS = -sink_clustering_enable -sink_clustering_max_diameter 30 -distance_between_buffers 60
TOP_ORFS_ROUTE = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_ROUTE_CONFIG)) \
    WORK_HOME=$(abspath $(TOP_BUILD)) NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS="$(TOP_DONT_USE)" \
    TOP_VIEWS=$(abspath $(TOP_VIEWS)) CTS_ARGS="$(call pnr_cts_args,$(TOP_CLOCK_SKEW)) $(TOP_CTS_OPTIONS)" \
    DETAILED_ROUTE_ARGS="$(call pnr_route_args,$(TOP_ROUTE_SECONDS))"
TOP_CORNERS = slow:SS typical:TT fast:FF
top_corner_libs = $(subst _SS_,_$(1)_,$(TOP_SLOW_LIBS)) $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib

TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) $(TOP_SDC) $(addprefix flow/rlc_top/, \
    cts_prepare.tcl cts_repair.tcl clock_report.tcl)
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) flow/rlc_top/route_layers.tcl \
    flow/rlc_top/report_route.tcl

TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) flow/rlc_top/check_reserved.tcl \
    $(TOP_ROUTE_REPAIR_TCL)
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) flow/rlc_top/final_layers.tcl \
    $(BANK_RESULTS)/6_final.gds

$(TOP_STAMPS)/cts.hash: $(TOP_RESULTS)/3_place.odb FORCE
	@STAMP_VALUES="$(TOP_DONT_USE) $(call pnr_cts_args,$(TOP_CLOCK_SKEW)) $(TOP_CTS_OPTIONS)" scripts/stamp.sh $@ $(TOP_CTS_INPUTS)
$(TOP_STAMPS)/grt.hash: $(TOP_RESULTS)/4_cts.odb FORCE
	@STAMP_VALUES="$(TOP_DONT_USE)" scripts/stamp.sh $@ $(TOP_GRT_INPUTS)
$(TOP_STAMPS)/route.hash: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@STAMP_VALUES="$(TOP_DONT_USE) $(call pnr_route_args,$(TOP_ROUTE_SECONDS))" scripts/stamp.sh $@ $(TOP_ROUTE_INPUTS)
$(TOP_STAMPS)/final.hash: $(TOP_RESULTS)/5_route.odb FORCE
	@STAMP_VALUES="$(TOP_DONT_USE)" scripts/stamp.sh $@ $(TOP_FINAL_INPUTS)

# Clock tree, register files on the register tree, repair at SS and FF, then the insertion at each corner
# The clock report needs the routed bank's insertion, so the placed views do not reach this stage.
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash
	@echo "clock tree: rlc_top"
	@ls $(TOP_VIEWS)/rlc_bank_clock_slow.rpt $(TOP_VIEWS)/rlc_bank_clock_typical.rpt $(TOP_VIEWS)/rlc_bank_clock_fast.rpt > /dev/null
	rm -f $@
	@$(TOP_ORFS_ROUTE) do-cts > $(TOP_BUILD)/cts.log 2>&1 || { tail -20 $(TOP_BUILD)/cts.log; exit 1; }
	@grep -E "^Clock tree" $(TOP_BUILD)/cts.log | tail -3
	@head -2 $(TOP_REPORTS)/4_cts_repair.rpt
	@for pair in $(TOP_CORNERS); do corner=$${pair%%:*}; \
	    TOP_DB=$@ TOP_SDC=$(TOP_SDC) TOP_CORNER=$$corner PLATFORM_DIR=$(ASAP7) \
	    TOP_LIBS="$(call top_corner_libs,$${pair##*:}) $(TOP_VIEWS)/rlc_bank_$$corner.lib" \
	    TOP_BANK_CLOCK=$(TOP_VIEWS)/rlc_bank_clock_$$corner.rpt TOP_REPORT=$(TOP_REPORTS)/4_cts_clock_$$corner.rpt \
	    $(PNR_SCRIPT) flow/rlc_top/clock_report.tcl > $(TOP_BUILD)/cts_clock_$$corner.log 2>&1 \
	        || { tail -20 $(TOP_BUILD)/cts_clock_$$corner.log; rm -f $@; exit 1; }; \
	    cat $(TOP_REPORTS)/4_cts_clock_$$corner.rpt | grep -E "^(Top|Spine|u_bank)"; \
	done

# Global route with timing repair; any overflow stops it
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.hash
	@echo "global route: rlc_top"
	rm -f $@
	@$(TOP_ORFS_ROUTE) do-5_1_grt > $(TOP_BUILD)/grt.log 2>&1 || { grep -E "^Total|overflow" $(TOP_BUILD)/grt.log | tail -4; \
	    tail -5 $(TOP_BUILD)/grt.log; exit 1; }
	@grep -E "^Total" $(TOP_BUILD)/grt.log | tail -2
	@head -2 $(TOP_REPORTS)/5_1_grt_timing.rpt

# Detailed route on M2 to M7 and filler cells
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.hash
	@echo "detailed route: rlc_top"
	rm -f $@
	@$(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_BUILD)/route.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/route.log; exit 1; }
	@grep -E "^Route repair|Number of violations|Total wire length =" $(TOP_BUILD)/route.log | tail -5
	@left=$$(grep -E "Number of violations" $(TOP_BUILD)/route.log | tail -1 | awk '{sub(/\.$$/, "", $$NF); print $$NF}'); \
	    if [ "$$left" != "0" ]; then echo "detailed route: $$left violations left"; rm -f $@; exit 1; fi
	@LAYOUT_DB=$@ $(PNR_SCRIPT) flow/rlc_top/check_reserved.tcl > $(TOP_BUILD)/reserved.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(TOP_BUILD)/reserved.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# The reserved-track check must refuse a layout with one top wire on a bank's reserved track
top-route-check-test: $(TOP_RESULTS)/4_cts.odb
	@mkdir -p $(TOP_BUILD)/tests
	@LAYOUT_DB=$< PROBE_DB=$(TOP_BUILD)/tests/reserved_probe.odb $(PNR_SCRIPT) flow/rlc_top/reserved_probe.tcl \
	    > $(TOP_BUILD)/tests/reserved_probe.log 2>&1 || { tail -5 $(TOP_BUILD)/tests/reserved_probe.log; exit 1; }
	@if LAYOUT_DB=$(TOP_BUILD)/tests/reserved_probe.odb $(PNR_SCRIPT) flow/rlc_top/check_reserved.tcl \
	    > $(TOP_BUILD)/tests/reserved_check.log 2>&1; then \
	    echo "FAIL: the reserved-track check passed a wire on a reserved track"; exit 1; fi
	@grep -E "^FAIL" $(TOP_BUILD)/tests/reserved_check.log && echo "PASS: the reserved-track check refused the probe"

# Final report, DEF, netlist and the GDS with the bank's merged in
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.hash
	@echo "final: rlc_top"
	@ls $(BANK_RESULTS)/6_final.gds > /dev/null
	rm -f $@ $(TOP_RESULTS)/6_final.odb
	@$(TOP_ORFS_ROUTE) do-finish > $(TOP_BUILD)/final.log 2>&1 || { tail -20 $(TOP_BUILD)/final.log; exit 1; }
	@grep -E "^  Total +[0-9]" $(TOP_BUILD)/final.log | tail -1
	@$(TOP_ORFS_ROUTE) do-gds > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	@ls -l $@

# Global route of the placed top, for its congestion and timing on routed wires
top-route-estimate: $(TOP_RESULTS)/3_place.odb
	@TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_DB_SDC=$(TOP_RESULTS)/3_place.sdc TOP_REPORTS=$(TOP_REPORTS) \
	TOP_SLOW_LIBS="$(TOP_SLOW_LIBS) $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(TOP_VIEWS)/rlc_bank_slow.lib" \
	TOP_FAST_LIBS="$(TOP_FAST_LIBS) $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(TOP_VIEWS)/rlc_bank_fast.lib" \
	TOP_THREADS=$(TOP_THREADS) PLATFORM_DIR=$(ASAP7) \
	$(PNR_SCRIPT) flow/rlc_top/congestion.tcl > $(TOP_BUILD)/congestion.log 2>&1 || { tail -20 $(TOP_BUILD)/congestion.log; exit 1; }
	@grep -E "^Total|^M[2-7] " $(TOP_BUILD)/congestion.log | tail -8
	@head -3 $(TOP_REPORTS)/grt_setup.rpt

# Static drop estimate of the routed top, fed at the bump sources of signoff/rlc_top_bumps.toml
# It needs no workload, so a grid can be judged in minutes. It read 0.1 to 0.4 points above sign-off at the
# register files of run 021.
TOP_ESTIMATE = $(TOP_BUILD)/ir_estimate
top-ir-estimate: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(TOP_ESTIMATE)
	@python3 scripts/bump_vsrc.py signoff/rlc_top_bumps.toml $(TOP_ESTIMATE)
	@TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_SDC=$(TOP_SDC) TOP_SOURCES=$(TOP_ESTIMATE) TOP_BANK_WATTS=0.07502 \
	TOP_REGFILE_WATTS=0.00702 TOP_LIBS="$(TOP_TYPICAL_LIBS) $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(TOP_VIEWS)/rlc_bank_typical.lib" \
	$(PNR_SCRIPT) -threads $(TOP_THREADS) flow/rlc_top/ir_estimate.tcl > $(TOP_ESTIMATE)/estimate.log 2>&1 \
	    || { tail -20 $(TOP_ESTIMATE)/estimate.log; exit 1; }
	@grep -E "^Net|Percentage drop" $(TOP_ESTIMATE)/estimate.log

# Pictures of the placed top
top-picture: $(TOP_RESULTS)/3_place.odb
	@rm -f $(TOP_BUILD)/3_place.png $(TOP_BUILD)/3_place_spine.png
	@QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/3_place.def TOP_LEFS="$(TOP_LEFS)" TOP_IMAGE=$(TOP_BUILD)/3_place \
	TOP_SPINE_BOTTOM=128 TOP_SPINE_TOP=232 openroad -gui -exit -no_init flow/rlc_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	@ls $(TOP_BUILD)/3_place.png $(TOP_BUILD)/3_place_spine.png > /dev/null
	@grep -E "^Picture" $(TOP_BUILD)/picture.log

# Checks of the placed top
top-check: $(TOP_RESULTS)/3_place.odb
	python3 flow/rlc_top/cell_count.py $(TOP_RESULTS)/3_place.def
	python3 scripts/vt_share.py $(TOP_RESULTS)/3_place.def
	python3 flow/rlc_top/check_sources.py $(TOP_RESULTS)/3_place.def signoff/rlc_top_bumps.toml

top-place-early: $(TOP_RESULTS)/3_place.odb
	signoff run -j $(TOP_THREADS) signoff/rlc_top.toml --early $(TOP_RESULTS)/3_place.def

clean-top:
	rm -rf $(addprefix $(TOP_BUILD)/,results reports logs objects stamps views netlist) $(TOP_BUILD)/*.log $(TOP_BUILD)/*.png
