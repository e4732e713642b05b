# Kit-update ECO on the frozen routed databases

ECO_KIT_DIR = build/kit_update
ECO_KIT_FILES = $(addprefix $(ECO_KIT_DIR)/,rcx_patterns.rules set_rc.tcl banned_cells.txt replacements.txt)
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 5
# The top repairs hold misses only. At 5 ps its hold repair padded every narrow scan input with 6,232 buffers
# and 1,909 resized cells for a single 6.7 ps miss, which took functional setup at SS from +1.4 to -67 ps.
TOP_ECO_HOLD_MARGIN ?= -0.001
# The top's round 1 repairs setup again on its routed wires. The repair on estimated wires left the east banks' scan
# outputs, 384 um of wire from the west edge, 10.2 ps short in flat timing at SS (run 034).
TOP_ECO_ROUTED_SETUP_MARGIN ?= 20
# Shift mode repairs misses only. At the functional margin its hold repair took 593 buffers and 267 resized
# cells on the spine inputs' paths, which cost 54 ps of functional setup at SS. At a margin of 0 the repair
# still pads the endpoints that it finds narrow (208 buffers, 36 ps), which a margin just under 0 leaves out.
ECO_SHIFT_HOLD_MARGIN ?= -0.001
ECO_ROUTE_SECONDS = 2400
ECO_FILL_CELLS = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
ECO_SCRIPTS = flow/eco/eco_round.tcl flow/eco/abstract_update.tcl

# One round: start and end database, SDC, swap or not, repairs, slow and fast libraries, barred cells, hold margin
eco_round = ECO_DB_IN=$(1) ECO_DB_OUT=$(2) ECO_SDC=$(3) ECO_SWAP=$(4) ECO_REPAIR="$(5)" \
    ECO_SLOW_LIBS="$(6)" ECO_FAST_LIBS="$(7)" ECO_DONT_USE="$(8)" ECO_HOLD_MARGIN=$(9) \
    ECO_SET_RC=$(ECO_KIT_DIR)/set_rc.tcl ECO_RULES=$(ECO_KIT_DIR)/rcx_patterns.rules \
    ECO_REPLACEMENTS=$(ECO_KIT_DIR)/replacements.txt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
    ECO_SPEF=$(basename $(2)).spef ECO_CHANGES=$(basename $(2)).changes ECO_DRC_REPORT=$(basename $(2))_drc.rpt \
    ECO_FILL_CELLS="$(ECO_FILL_CELLS)" DETAILED_ROUTE_ARGS="$(call pnr_route_args,$(ECO_ROUTE_SECONDS))" \
    $(PNR_SCRIPT) -threads $(FLOW_THREADS) flow/eco/eco_round.tcl > $(basename $(2)).log 2>&1 \
    || { tail -20 $(basename $(2)).log; exit 1; }; \
    grep -E "^ECO|violations" $(basename $(2)).log | tail -8

# Bank
BANK_ECO_BUILD = $(BANK_BUILD)/eco
BANK_ECO_RESULTS = $(BANK_BUILD)/results/asap7/rlc_bank/eco
BANK_ECO_REPORTS = $(BANK_BUILD)/reports/asap7/rlc_bank/eco
BANK_ECO_STAMPS = $(BANK_ECO_BUILD)/stamps
BANK_ECO_DONT_USE = $(BANK_DONT_USE)
BANK_ECO_ORFS = $(BANK_ORFS_ROUTE) FLOW_VARIANT=eco SET_RC_TCL=$(abspath $(ECO_KIT_DIR)/set_rc.tcl) \
    RCX_RULES=$(abspath $(ECO_KIT_DIR)/rcx_patterns.rules)

.PHONY: eco bank-eco bank-eco-views top-eco

eco: bank-eco-views top-eco
bank-eco: $(BANK_ECO_RESULTS)/6_final.gds
bank-eco-views: $(BANK_ECO_RESULTS)/rlc_bank.lef

$(BANK_ECO_STAMPS)/func.hash: $(BANK_RESULTS)/6_final.odb $(ECO_KIT_FILES) FORCE
	@STAMP_VALUES="$(BANK_ECO_DONT_USE) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)" scripts/stamp.sh $@ \
	    $(BANK_RESULTS)/6_final.odb $(ECO_KIT_FILES) $(ECO_SCRIPTS) $(BANK_SDC)
$(BANK_ECO_STAMPS)/shift.hash: $(BANK_ECO_BUILD)/eco_1_func.odb FORCE
	@STAMP_VALUES="$(BANK_ECO_DONT_USE) $(ECO_SHIFT_HOLD_MARGIN)" scripts/stamp.sh $@ $< $(ECO_SCRIPTS) $(BANK_SHIFT_SDC)
$(BANK_ECO_STAMPS)/final.hash: $(BANK_ECO_BUILD)/eco_2_shift.odb FORCE
	@scripts/stamp.sh $@ $(BANK_ECO_BUILD)/eco_2_shift.odb $(ECO_KIT_FILES) $(BANK_CONFIG) $(BANK_ROUTE_CONFIG) flow/rlc_bank/report_final.tcl
$(BANK_ECO_STAMPS)/views.hash: $(BANK_ECO_RESULTS)/6_final.gds FORCE
	@scripts/stamp.sh $@ $(BANK_ECO_RESULTS)/6_final.gds $(BANK_VIEW_INPUTS:$(BANK_RESULTS)/%=$(BANK_ECO_RESULTS)/%)

# Round 1: swap the banned cells, then repair setup and hold in functional mode
$(BANK_ECO_BUILD)/eco_1_func.odb: $(BANK_ECO_STAMPS)/func.hash
	@echo "ECO round 1: rlc_bank, banned cells and functional mode"
	@mkdir -p $(@D)
	@$(call eco_round,$(BANK_RESULTS)/6_final.odb,$@,$(BANK_SDC),1,setup hold,$(call bank_corner_libs,SS),$(call bank_corner_libs,FF),$(BANK_ECO_DONT_USE),$(ECO_HOLD_MARGIN))

# Round 2: hold in shift mode
$(BANK_ECO_BUILD)/eco_2_shift.odb: $(BANK_ECO_STAMPS)/shift.hash
	@echo "ECO round 2: rlc_bank, shift mode"
	@$(call eco_round,$(BANK_ECO_BUILD)/eco_1_func.odb,$@,$(BANK_SHIFT_SDC),0,hold,$(call bank_corner_libs,SS),$(call bank_corner_libs,FF),$(BANK_ECO_DONT_USE),$(ECO_SHIFT_HOLD_MARGIN))

# Final report, DEF, netlist and GDS of the ECO, with the updated RC
$(BANK_ECO_RESULTS)/6_final.odb $(BANK_ECO_RESULTS)/6_final.def $(BANK_ECO_RESULTS)/6_final.v $(BANK_ECO_RESULTS)/6_final.spef: $(BANK_ECO_RESULTS)/6_final.gds
$(BANK_ECO_RESULTS)/6_final.gds: $(BANK_ECO_STAMPS)/final.hash
	@echo "ECO final: rlc_bank"
	@mkdir -p $(BANK_ECO_RESULTS)
	rm -f $@ $(BANK_ECO_RESULTS)/6_*
	cp $(BANK_ECO_BUILD)/eco_2_shift.odb $(BANK_ECO_RESULTS)/5_route.odb
	cp $(BANK_RESULTS)/5_route.sdc $(BANK_ECO_RESULTS)/5_route.sdc
	@$(BANK_ECO_ORFS) do-finish > $(BANK_ECO_BUILD)/final.log 2>&1 || { tail -20 $(BANK_ECO_BUILD)/final.log; exit 1; }
	@grep -E "^Final|^Design area" $(BANK_ECO_BUILD)/final.log
	@$(BANK_ECO_ORFS) do-gds > $(BANK_ECO_BUILD)/gds.log 2>&1 || { tail -20 $(BANK_ECO_BUILD)/gds.log; exit 1; }
	@ls -l $@

# Views of the ECO bank for the top, as the frozen flow writes them
$(BANK_ECO_RESULTS)/rlc_bank.lef $(BANK_ECO_RESULTS)/rlc_bank_slow.lib $(BANK_ECO_RESULTS)/rlc_bank_typical.lib \
$(BANK_ECO_RESULTS)/rlc_bank_fast.lib &: $(BANK_ECO_STAMPS)/views.hash
	@echo "views: rlc_bank from its ECO database"
	@BANK_DB=$(BANK_ECO_RESULTS)/6_final.odb TOP_VIEWS=$(BANK_ECO_RESULTS) \
	    $(PNR_SCRIPT) flow/rlc_top/bank_abstract.tcl > $(BANK_ECO_BUILD)/views.log 2>&1 || { tail -20 $(BANK_ECO_BUILD)/views.log; exit 1; }
	@for pair in $(BANK_CORNERS); do corner=$${pair%%:*}; \
	    BANK_DB=$(BANK_ECO_RESULTS)/6_final.odb BANK_SPEF=$(BANK_ECO_RESULTS)/6_final.spef BANK_SDC=$(BANK_SDC) \
	    BANK_CORNER=$$corner BANK_LIBS="$(call bank_corner_libs,$${pair##*:})" BANK_VIEWS=$(BANK_ECO_RESULTS) \
	    BANK_REPORT=$(BANK_ECO_REPORTS)/6_final_clock_$$corner.rpt \
	    $(PNR_SCRIPT) flow/rlc_bank/timing_view.tcl >> $(BANK_ECO_BUILD)/views.log 2>&1 || { tail -20 $(BANK_ECO_BUILD)/views.log; exit 1; }; \
	done
	@grep -E "^Bank abstract|^Bank timing view|^Port registers|^worst slack" $(BANK_ECO_BUILD)/views.log

# Top, with the ECO bank's views
TOP_ECO_BUILD = $(TOP_BUILD)/eco
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/rlc_top/eco
TOP_ECO_VIEWS = $(TOP_ECO_BUILD)/views
TOP_ECO_STAMPS = $(TOP_ECO_BUILD)/stamps
TOP_ECO_DONT_USE = $(TOP_DONT_USE)
TOP_ECO_SHIFT_SDC = constraints/rlc_top_shift.sdc
top_eco_libs = $(call top_corner_libs,$(1)) $(TOP_ECO_VIEWS)/rlc_bank_$(2).lib
TOP_ECO_ORFS = $(TOP_ORFS_ROUTE) FLOW_VARIANT=eco TOP_VIEWS=$(abspath $(TOP_ECO_VIEWS)) \
    SET_RC_TCL=$(abspath $(ECO_KIT_DIR)/set_rc.tcl) RCX_RULES=$(abspath $(ECO_KIT_DIR)/rcx_patterns.rules) \
    ADDITIONAL_GDS=$(abspath $(BANK_ECO_RESULTS)/6_final.gds)
TOP_ECO_VIEW_FILES = rlc_bank.lef rlc_bank_slow.lib rlc_bank_typical.lib rlc_bank_fast.lib

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# Bank views of the ECO, with the clock reports that the top's clock check reads
$(TOP_ECO_STAMPS)/views.hash: $(addprefix $(BANK_ECO_RESULTS)/,$(TOP_ECO_VIEW_FILES)) FORCE
	@scripts/stamp.sh $@ $(addprefix $(BANK_ECO_RESULTS)/,$(TOP_ECO_VIEW_FILES))
$(TOP_ECO_VIEWS)/rlc_bank.lef: $(TOP_ECO_STAMPS)/views.hash
	@mkdir -p $(TOP_ECO_VIEWS)
	cp $(addprefix $(BANK_ECO_RESULTS)/,$(TOP_ECO_VIEW_FILES)) $(TOP_ECO_VIEWS)/
	@for corner in slow typical fast; do cp $(BANK_ECO_REPORTS)/6_final_clock_$$corner.rpt $(TOP_ECO_VIEWS)/rlc_bank_clock_$$corner.rpt; done

$(TOP_ECO_STAMPS)/func.hash: $(TOP_RESULTS)/6_final.odb $(TOP_ECO_VIEWS)/rlc_bank.lef $(ECO_KIT_FILES) FORCE
	@STAMP_VALUES="$(TOP_ECO_DONT_USE) $(ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_ROUTED_SETUP_MARGIN)" scripts/stamp.sh $@ \
	    $(TOP_RESULTS)/6_final.odb $(addprefix $(TOP_ECO_VIEWS)/,$(TOP_ECO_VIEW_FILES)) $(ECO_KIT_FILES) $(ECO_SCRIPTS) $(TOP_SDC) \
	    $(ECO_ROUTED_REPAIR_TCL)
$(TOP_ECO_STAMPS)/shift.hash: $(TOP_ECO_BUILD)/eco_1_func.odb FORCE
	@STAMP_VALUES="$(TOP_ECO_DONT_USE) $(ECO_SHIFT_HOLD_MARGIN)" scripts/stamp.sh $@ $< $(ECO_SCRIPTS) $(TOP_ECO_SHIFT_SDC)
$(TOP_ECO_STAMPS)/clock.hash: $(TOP_ECO_BUILD)/eco_2_shift.odb FORCE
	@STAMP_VALUES="$(ECO_CLOCK_SLEW_PS)" scripts/stamp.sh $@ $< flow/eco/clock_sinks.tcl flow/eco/abstract_update.tcl \
	    $(TOP_SDC) $(ECO_KIT_FILES) $(TOP_ECO_VIEWS)/rlc_bank_typical.lib
$(TOP_ECO_STAMPS)/final.hash: $(TOP_ECO_BUILD)/eco_3_clock.odb $(BANK_ECO_RESULTS)/6_final.gds FORCE
	@scripts/stamp.sh $@ $(TOP_ECO_BUILD)/eco_3_clock.odb $(BANK_ECO_RESULTS)/6_final.gds $(ECO_KIT_FILES) $(TOP_CONFIG) \
	    $(TOP_ROUTE_CONFIG) flow/rlc_top/final_layers.tcl

# Round 1: the ECO bank's abstract, then swap the banned cells and repair setup and hold in functional mode
# The bank's ECO reroutes some of its wires at its pin edge, which its abstract carries. Both rounds route against
# that abstract, and round 1 routes again the top's wires within 0.2 um of a changed shape, as well as those of
# every changed cell.
TOP_ECO_ABSTRACT = ECO_ABSTRACT=$(TOP_ECO_VIEWS)/rlc_bank.lef ECO_ABSTRACT_MASTER=rlc_bank \
    ECO_ABSTRACT_LIBS="slow:$(TOP_ECO_VIEWS)/rlc_bank_slow.lib fast:$(TOP_ECO_VIEWS)/rlc_bank_fast.lib"
$(TOP_ECO_BUILD)/eco_1_func.odb: $(TOP_ECO_STAMPS)/func.hash
	@echo "ECO round 1: rlc_top, banned cells and functional mode"
	@mkdir -p $(@D)
	@$(TOP_ECO_ABSTRACT) ECO_ABSTRACT_NEAR=0.2 ECO_ROUTED_REPAIR=$(ECO_ROUTED_REPAIR_TCL) \
	ECO_ROUTED_SETUP_MARGIN=$(TOP_ECO_ROUTED_SETUP_MARGIN) \
	$(call eco_round,$(TOP_RESULTS)/6_final.odb,$@,$(TOP_SDC),1,setup hold,$(call top_eco_libs,SS,slow),$(call top_eco_libs,FF,fast),$(TOP_ECO_DONT_USE),$(TOP_ECO_HOLD_MARGIN))

# Round 2: hold in shift mode
$(TOP_ECO_BUILD)/eco_2_shift.odb: $(TOP_ECO_STAMPS)/shift.hash
	@echo "ECO round 2: rlc_top, shift mode"
	@$(TOP_ECO_ABSTRACT) $(call eco_round,$(TOP_ECO_BUILD)/eco_1_func.odb,$@,$(TOP_ECO_SHIFT_SDC),0,hold,$(call top_eco_libs,SS,slow),$(call top_eco_libs,FF,fast),$(TOP_ECO_DONT_USE),$(ECO_SHIFT_HOLD_MARGIN))

# Round 3: clock sinks over the slew bound at TT
# The kit update's wire capacitance took one register's clock pin, at the far end of its leaf net, to 64.6 ps at TT
# against sign-off's 60 ps (run 029). Each sink over ECO_CLOCK_SLEW_PS in the layout tool's own timing at TT moves
# to the nearest leaf buffer on the same parent net, and both leaf nets are routed again.
ECO_CLOCK_SLEW_PS ?= 57
$(TOP_ECO_BUILD)/eco_3_clock.odb: $(TOP_ECO_STAMPS)/clock.hash
	@echo "ECO round 3: rlc_top, clock sinks over $(ECO_CLOCK_SLEW_PS) ps at TT"
	@ECO_ABSTRACT=$(TOP_ECO_VIEWS)/rlc_bank.lef ECO_ABSTRACT_MASTER=rlc_bank \
	    ECO_ABSTRACT_LIBS="typical:$(TOP_ECO_VIEWS)/rlc_bank_typical.lib" \
	    ECO_DB_IN=$(TOP_ECO_BUILD)/eco_2_shift.odb ECO_DB_OUT=$@ ECO_SDC=$(TOP_SDC) \
	    ECO_TYPICAL_LIBS="$(call top_eco_libs,TT,typical)" ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) \
	    ECO_SET_RC=$(ECO_KIT_DIR)/set_rc.tcl ECO_RULES=$(ECO_KIT_DIR)/rcx_patterns.rules \
	    ECO_SPEF=$(basename $@).spef ECO_CHANGES=$(basename $@).changes ECO_DRC_REPORT=$(basename $@)_drc.rpt \
	    DETAILED_ROUTE_ARGS="$(call pnr_route_args,$(ECO_ROUTE_SECONDS))" \
	    $(PNR_SCRIPT) -threads $(FLOW_THREADS) flow/eco/clock_sinks.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }
	@grep -E "^ECO|violations" $(basename $@).log | tail -8

# Final report, DEF, netlist and GDS, with the ECO bank's GDS merged in
# The database keeps the frozen bank abstract, and the rounds route against the ECO bank's, so a top wire may lie
# where the bank's ECO took a shape away. Extraction refuses such a layout (two nets in run 034), so the final
# report times on global-route estimates. Sign-off extracts against the ECO bank's abstract and checks the merged
# GDS for shorts.
$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.v: $(TOP_ECO_RESULTS)/6_final.gds
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_STAMPS)/final.hash
	@echo "ECO final: rlc_top"
	@mkdir -p $(TOP_ECO_RESULTS)
	rm -f $@ $(TOP_ECO_RESULTS)/6_*
	cp $(TOP_ECO_BUILD)/eco_3_clock.odb $(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	@$(TOP_ECO_ORFS) RCX_RULES= do-finish > $(TOP_ECO_BUILD)/final.log 2>&1 || { tail -20 $(TOP_ECO_BUILD)/final.log; exit 1; }
	@grep -E "^  Total +[0-9]" $(TOP_ECO_BUILD)/final.log | tail -1
	@$(TOP_ECO_ORFS) do-gds > $(TOP_ECO_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_ECO_BUILD)/gds.log; exit 1; }
	@ls -l $@
