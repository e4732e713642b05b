#!/bin/sh
# Changed share against an ECO result that resizes 6% of the instances

cd "$(dirname "$0")/../.." || exit 1
case=check_eco_changed_share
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
    python3 scripts/checks/eco_figures.py changed --start "$work/start.def" --final "$work/final.def" \
        --replacements "$work/replacements.txt" --lef "$work/cells.lef" --max 5
}

# Swap every banned cell, refill, and resize five buffers: 5 of 100 instances
python3 tests/cases/eco_fixture.py "$work" --refill --resize 5 || exit 1
run PASS "5.00% of 100 instances" figures
grep -q "like-for-like swaps of banned cells: 20" "$work/run.log" || { echo "FAIL: $case: 20 swaps not counted"; exit 1; }

# Resize six buffers
python3 tests/cases/eco_fixture.py "$work" --refill --resize 6 || exit 1
run FAIL "6.00% of 100 instances" figures

# Move two swapped cells to fit, as well as resizing five buffers: still 5 of 100
python3 tests/cases/eco_fixture.py "$work" --resize 5 --move-swapped 2 || exit 1
run PASS "5.00% of 100 instances.*20 like-for-like swaps" figures
grep -q "20, 2 of them moved to fit" "$work/run.log" || { echo "FAIL: $case: moved swaps not reported"; exit 1; }

# Remove three instances and add three
python3 tests/cases/eco_fixture.py "$work" --remove 3 --add 3 || exit 1
run FAIL "6.00% of 100 instances changed (3 added, 3 removed" figures

# Cut the final DEF short inside COMPONENTS
python3 tests/cases/eco_fixture.py "$work" || exit 1
head -60 "$work/start.def" > "$work/final.def"
run FAIL "ends inside COMPONENTS" figures
echo "PASS: $case"
