#!/bin/sh
# Macro check against an ECO result with the SRAM moved one site and a wider die

cd "$(dirname "$0")/../.." || exit 1
case=check_eco_macro_moved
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
figures() {
    python3 scripts/checks/eco_figures.py macros --start "$work/start.def" --final "$work/final.def" --lef "$work/cells.lef"
}

# Swap every banned cell and resize some buffers, which leaves macros, outline and pins alone
python3 tests/cases/eco_fixture.py "$work" --resize 5 --refill || exit 1
run PASS "1 macro, outline and 4 pins of eco_block unchanged" figures

# Move the SRAM one site east
python3 tests/cases/eco_fixture.py "$work" --move-macro 54 || exit 1
run FAIL "macro u_ram.u_macro moved (12.000, 3.000) N -> (12.054, 3.000) N" figures

# Widen the die by 1 um
python3 tests/cases/eco_fixture.py "$work" --die-width 61000 || exit 1
run FAIL "DIEAREA" figures

# Leave out the LEF of the SRAM
python3 tests/cases/eco_fixture.py "$work" || exit 1
grep -v "fakeram\|SIZE 40\|CLASS BLOCK" "$work/cells.lef" > "$work/cells_only.lef"
run FAIL "master fakeram_256x128 of u_ram.u_macro is in no LEF" \
    python3 scripts/checks/eco_figures.py macros --start "$work/start.def" --final "$work/final.def" --lef "$work/cells_only.lef"
echo "PASS: $case"
