#!/bin/sh
# Kit update against a cut Liberty file and a flip-flop without its LVT twin

cd "$(dirname "$0")/../.." || exit 1
case=check_kit_liberty_broken
work=build/checks/tests/$case
rm -rf "$work"
mkdir -p "$work"

# Run a command and compare its verdict: run PASS|FAIL PATTERN COMMAND...
run() {
    want=$1
    pattern=$2
    shift 2
    "$@" > "$work/run.log" 2>&1
    status=$?
    verdict=$(grep -E '^(PASS|FAIL):' "$work/run.log" | tail -1)
    echo "$case: ${verdict:-no verdict} (exit $status)"
    case "$want:$status" in
        PASS:0) ;;
        FAIL:0|PASS:*) echo "FAIL: $case: exit status $status, $want expected"; exit 1 ;;
    esac
    case "$verdict" in
        "$want: "*) ;;
        *) echo "FAIL: $case: $want expected"; exit 1 ;;
    esac
    if ! printf '%s\n' "$verdict" | grep -q -- "$pattern"; then
        echo "FAIL: $case: verdict did not name '$pattern'"
        exit 1
    fi
}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
update() {
    rm -rf "$work/out"
    python3 scripts/kit_update.py --rules "$platform/rcx_patterns.rules" --set-rc "$platform/setRC.tcl" --out "$work/out" "$@"
}

# The fixture as it is
run PASS "8 banned cells" update --lib tests/cases/kit_cells.lib

# Cut the last closing brace
sed '$d' tests/cases/kit_cells.lib > "$work/cut.lib"
run FAIL "ends inside group library (kit_cases)" update --lib "$work/cut.lib"

# Drop the LVT flip-flop
python3 - tests/cases/kit_cells.lib "$work/no_twin.lib" <<'PYTHON' || exit 1
import re, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(re.sub(r"  cell \(DFFHQNx1_ASAP7_75t_L\) \{.*?\n  \}\n", "", text, flags=re.S))
PYTHON
run FAIL "DFFHQNx1_ASAP7_75t_SL has no LVT twin" update --lib "$work/no_twin.lib"

# Rename the data pin of the LVT flip-flop
python3 - tests/cases/kit_cells.lib "$work/renamed.lib" <<'PYTHON' || exit 1
import re, sys
text = open(sys.argv[1]).read()
cell = re.search(r"  cell \(DFFHQNx1_ASAP7_75t_L\) \{.*?\n  \}\n", text, re.S).group(0)
open(sys.argv[2], "w").write(text.replace(cell, cell.replace("(D)", "(DI)").replace('"!D"', '"!DI"')))
PYTHON
run FAIL "replacement DFFHQNx1_ASAP7_75t_L of DFFHQNx1_ASAP7_75t_SL has pins" update --lib "$work/renamed.lib"

# Ask for a cell that the fixture has in one Vt only
run FAIL "ICGx1_ASAP7_75t_L is named by the kit update but was not found" update --lib tests/cases/kit_cells.lib --expect ICGx1
echo "PASS: $case"
