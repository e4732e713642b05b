# Top flow through placement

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

TOP_VIEW_INPUTS = $(TOP_VIEWS)/rlc_bank_place.odb $(BANK_SDC) flow/rlc_top/bank_abstract.tcl flow/rlc_top/bank_model.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_LAYOUT_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_VIEWS)/rlc_bank.lef $(addprefix flow/rlc_top/, \
    dont_use.tcl geometry.tcl pins.tcl macros.tcl reserve.tcl regions.tcl channel.tcl pdn.tcl post_floorplan.tcl \
    scan_swap.tcl fill_taps.tcl)
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(addprefix flow/rlc_top/, \
    scan_stitch.tcl repair_place.tcl report_place.tcl)

.PHONY: top-views top-netlist top-netlist-check top-floorplan top-place top-route-estimate top-picture top-check top-place-early \
    clean-top

top-views: $(TOP_VIEWS)/rlc_bank.lef
top-netlist: $(TOP_LAYOUT_NETLIST) top-netlist-check
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

# Stamp each stage's inputs
# The bank's placed database is copied first, so that the views and the stamp read the same file.
$(TOP_VIEWS)/rlc_bank_place.odb: $(BANK_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@
$(TOP_STAMPS)/views.hash: $(TOP_VIEWS)/rlc_bank_place.odb FORCE
	@scripts/stamp.sh $@ $(TOP_VIEW_INPUTS)
$(TOP_STAMPS)/netlist.hash: $(TOP_VIEWS)/rlc_bank.lef FORCE
	@STAMP_VALUES="$(TOP_DONT_USE) $(BANK_VTS)" scripts/stamp.sh $@ $(TOP_LAYOUT_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl \
	    $(TOP_VIEWS)/rlc_bank.lef $(TOP_VIEWS)/rlc_bank_slow.lib
$(TOP_STAMPS)/floorplan.hash: $(TOP_LAYOUT_NETLIST) FORCE
	@STAMP_VALUES="$(TOP_DONT_USE)" scripts/stamp.sh $@ $(TOP_FLOORPLAN_INPUTS)
$(TOP_STAMPS)/place.hash: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@STAMP_VALUES="$(TOP_DONT_USE)" scripts/stamp.sh $@ $(TOP_PLACE_INPUTS)

# Write the bank's abstract and its timing views, one corner a session
$(TOP_VIEWS)/rlc_bank.lef $(TOP_VIEWS)/rlc_bank_slow.lib $(TOP_VIEWS)/rlc_bank_fast.lib $(TOP_VIEWS)/rlc_bank_typical.lib &: $(TOP_STAMPS)/views.hash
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

# Global route of the placed top, for its congestion and timing on routed wires
top-route-estimate: $(TOP_RESULTS)/3_place.odb
	@TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_DB_SDC=$(TOP_RESULTS)/3_place.sdc TOP_REPORTS=$(TOP_REPORTS) \
	TOP_SLOW_LIBS="$(TOP_SLOW_LIBS) $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(TOP_VIEWS)/rlc_bank_slow.lib" \
	TOP_FAST_LIBS="$(TOP_FAST_LIBS) $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(TOP_VIEWS)/rlc_bank_fast.lib" \
	TOP_THREADS=$(TOP_THREADS) PLATFORM_DIR=$(ASAP7) \
	$(PNR_SCRIPT) flow/rlc_top/congestion.tcl > $(TOP_BUILD)/congestion.log 2>&1 || { tail -20 $(TOP_BUILD)/congestion.log; exit 1; }
	@grep -E "^Total|^M[2-7] " $(TOP_BUILD)/congestion.log | tail -8
	@head -3 $(TOP_REPORTS)/grt_setup.rpt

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
