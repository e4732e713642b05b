#!/bin/sh
# Macro check against an ECO result with one pin moved

cd "$(dirname "$0")/../.." || exit 1
case=check_eco_pin_moved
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

# Move req_valid one track east
python3 tests/cases/eco_fixture.py "$work" --move-pin 48 || exit 1
run FAIL "pin req_valid port 1: LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20016 0 ) N -> LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20064 0 ) N" figures

# Drop the PINS section
python3 tests/cases/eco_fixture.py "$work" || exit 1
sed '/^PINS/,/^END PINS/d' "$work/start.def" > "$work/final.def"
run FAIL "no PINS section" figures
echo "PASS: $case"
