#!/bin/sh
# Kit update against cut and broken extraction rules and layer RC

cd "$(dirname "$0")/../.." || exit 1
case=check_kit_rules_truncated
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
rules=$platform/rcx_patterns.rules
set_rc=$platform/setRC.tcl
for file in "$rules" "$set_rc"; do
    [ -f "$file" ] || { echo "FAIL: $case: missing $file"; exit 1; }
done
update() {
    rm -rf "$work/out"
    python3 scripts/kit_update.py --lib tests/cases/kit_cells.lib --expect INVx1 --out "$work/out" "$@"
}

# Update the kit's own files
run PASS "raised by 10% on M2 to M7, 8 banned cells" update --rules "$rules" --set-rc "$set_rc"
grep -q "^INVxp67_ASAP7_75t_SL INVx2_ASAP7_75t_SL$" "$work/out/replacements.txt" \
    && grep -q "^ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R$" "$work/out/replacements.txt" \
    && grep -q "^DFFHQNx1_ASAP7_75t_SL DFFHQNx1_ASAP7_75t_L$" "$work/out/replacements.txt" \
    || { echo "FAIL: $case: replacements not as expected"; exit 1; }
grep -q "^DHLx1\|^DFFHQNx1_ASAP7_75t_L\|^BUFx2\|^INVx2" "$work/out/banned_cells.txt" \
    && { echo "FAIL: $case: an allowed cell is banned"; exit 1; }

# Cut the rules inside the first M4 table
line=$(grep -n "^Metal 4 OVER 0$" "$rules" | cut -d: -f1)
head -n $((line + 5)) "$rules" > "$work/cut.rules"
run FAIL "ends inside a DIST table of 'Metal 4 OVER 0', 8 rows missing" update --rules "$work/cut.rules" --set-rc "$set_rc"
[ ! -e "$work/out/rcx_patterns.rules" ] || { echo "FAIL: $case: rules written after a failure"; exit 1; }

# Drop a column of one row
sed "$((line + 3))s/ [^ ]*$//" "$rules" > "$work/short_row.rules"
run FAIL "DIST row with 3 columns" update --rules "$work/short_row.rules" --set-rc "$set_rc"

# Zero every capacitance of M5
awk '/^Metal/ { layer = $2 } layer == 5 && NF == 4 && $1 ~ /^[0-9.]+$/ { $2 = 0; $3 = 0 } { print }' "$rules" > "$work/no_m5.rules"
run FAIL "no capacitance term of Metal 5 changed" update --rules "$work/no_m5.rules" --set-rc "$set_rc"

# Drop M6 from the layer RC
grep -v "layer M6 " "$set_rc" > "$work/no_m6.tcl"
run FAIL "no capacitance changed for M6" update --rules "$rules" --set-rc "$work/no_m6.tcl"
echo "PASS: $case"
