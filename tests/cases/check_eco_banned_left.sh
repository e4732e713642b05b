#!/bin/sh
# Banned-cell count against an ECO result with one banned cell left

cd "$(dirname "$0")/../.." || exit 1
case=check_eco_banned_left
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
    python3 scripts/checks/eco_figures.py banned --banned "$work/banned_cells.txt" "$@"
}

# Report the start, then judge a full swap
python3 tests/cases/eco_fixture.py "$work" || exit 1
run PASS "20 instances of 2 banned cells" figures --def "$work/start.def" --report-only
run FAIL "20 instances of 2 banned cells" figures --def "$work/start.def"
run PASS "0 instances" figures --def "$work/final.def"

# Leave one inverter unswapped
python3 tests/cases/eco_fixture.py "$work" --leave-banned 1 || exit 1
run FAIL "1 instance of 1 banned cell" figures --def "$work/final.def"
grep -q "INVx1_ASAP7_75t_R  *1$" "$work/run.log" || { echo "FAIL: $case: INVx1_ASAP7_75t_R not reported"; exit 1; }

# Cut the DEF short inside COMPONENTS
head -40 "$work/start.def" > "$work/cut.def"
run FAIL "ends inside COMPONENTS" figures --def "$work/cut.def" --report-only
echo "PASS: $case"
