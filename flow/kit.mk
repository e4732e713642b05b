# Kit update and ECO figures

KIT_BUILD = build/kit_update
KIT_RULES = $(ASAP7)/rcx_patterns.rules
KIT_SET_RC = $(ASAP7)/setRC.tcl
KIT_LIBS = $(BANK_SYNTH_LIBS)
KIT_LAYERS = M2-M7
KIT_SCALE = 1.10
KIT_DRIVE = 2
KIT_NAMED_CELLS = INVx1 INVxp33 INVxp67 ICGx1
KIT_OUTPUTS = $(addprefix $(KIT_BUILD)/,rcx_patterns.rules set_rc.tcl banned_cells.txt replacements.txt summary.txt)

# Seen-to-fail cases
KIT_CHECK_CASES = check_kit_rules_truncated check_kit_liberty_broken check_eco_banned_left check_eco_changed_share \
    check_eco_macro_moved check_eco_pin_moved eco_abstract_update

.PHONY: kit-update kit-check-tests

kit-update: $(KIT_OUTPUTS)

# Stamp the kit files and the script by content
$(KIT_BUILD)/kit_update.hash: FORCE
	@STAMP_VALUES="$(KIT_LAYERS) $(KIT_SCALE) $(KIT_DRIVE) $(KIT_NAMED_CELLS)" \
	    scripts/stamp.sh $@ $(KIT_RULES) $(KIT_SET_RC) $(KIT_LIBS) scripts/kit_update.py

# Write the updated rules, layer RC and cell lists
# The old outputs are removed first, so that a failed run leaves none behind for the flow to read.
$(KIT_OUTPUTS) &: $(KIT_BUILD)/kit_update.hash
	@rm -f $(KIT_OUTPUTS)
	@python3 scripts/kit_update.py --rules $(KIT_RULES) --set-rc $(KIT_SET_RC) $(addprefix --lib ,$(KIT_LIBS)) \
	    --layers $(KIT_LAYERS) --scale $(KIT_SCALE) --drive $(KIT_DRIVE) --expect "$(KIT_NAMED_CELLS)" --out $(KIT_BUILD) \
	    > $(KIT_BUILD)/kit_update.log 2>&1 || { tail -5 $(KIT_BUILD)/kit_update.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(KIT_BUILD)/kit_update.log

# Run the seen-to-fail cases
kit-check-tests:
	@mkdir -p $(CHECK_BUILD)/tests
	@failed=0; \
	for case in $(KIT_CHECK_CASES); do \
	    PNR_SCRIPT="$(PNR_SCRIPT)" sh tests/cases/$$case.sh > $(CHECK_BUILD)/tests/$$case.log 2>&1; \
	    tail -1 $(CHECK_BUILD)/tests/$$case.log; \
	    grep -q "^PASS: $$case$$" $(CHECK_BUILD)/tests/$$case.log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "kit check tests: FAIL, $$failed of $(words $(KIT_CHECK_CASES)) cases"; exit 1; fi; \
	echo "kit check tests: PASS, $(words $(KIT_CHECK_CASES)) of $(words $(KIT_CHECK_CASES)) cases"
