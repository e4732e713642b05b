#!/bin/sh
# Hand-off against a missing source, a missing ECO script, other bank views at the top and a pin off the edges

cd "$(dirname "$0")/../.." || exit 1
case=handoff_sources
work=build/handoff_test
rm -rf "$work"
mkdir -p "$work/bank" "$work/top" "$work/views" "$work/top_views" "$work/bank_spef" "$work/top_spef" "$work/eco"

# Write stand-ins for every source
for name in 6_final.gds 6_final.v scan_chains.txt; do
    echo "bank $name" > "$work/bank/$name"
    echo "top $name" > "$work/top/$name"
done
echo "abstract" > "$work/views/rlc_bank.lef"
for corner in slow typical fast; do
    echo "library (rlc_bank_$corner) {}" > "$work/views/rlc_bank_$corner.lib"
    echo "Port registers at $corner" > "$work/views/6_final_clock_$corner.rpt"
    cp "$work/views/rlc_bank_$corner.lib" "$work/top_views/"
    cp "$work/views/6_final_clock_$corner.rpt" "$work/top_views/rlc_bank_clock_$corner.rpt"
done
for corner in SS TT FF; do
    echo "*DESIGN \"rlc_bank\"" > "$work/bank_spef/$corner.spef"
    echo "*DESIGN \"rlc_top\"" > "$work/top_spef/$corner.spef"
done
echo "puts eco" > "$work/eco/bank_hold.tcl"

# Write a DEF with one pin on each edge
write_def() {
    cat > "$1" <<EOF
VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5000 -16 ) ( 5000 16 )
        + FIXED ( 5000 1360 ) N ;
    - a[1] + NET a[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 3000 250 ) N ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 1000 250 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 9750 $2 ) N ;
    - c + NET c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 4000 4750 ) N ;
END PINS
END DESIGN
EOF
}
write_def "$work/bank/6_final.def" 2500
write_def "$work/top/6_final.def" 2500
write_def "$work/moved.def" 2400
sed -i 's/( 9750 2400 )/( 9000 2400 )/' "$work/moved.def"

sources="HANDOFF=$work/out HANDOFF_BANK_GDS=$work/bank/6_final.gds HANDOFF_BANK_NETLIST=$work/bank/6_final.v \
    HANDOFF_BANK_DEF=$work/bank/6_final.def HANDOFF_BANK_SCAN=$work/bank/scan_chains.txt \
    HANDOFF_TOP_GDS=$work/top/6_final.gds HANDOFF_TOP_NETLIST=$work/top/6_final.v HANDOFF_TOP_DEF=$work/top/6_final.def \
    HANDOFF_TOP_SCAN=$work/top/scan_chains.txt HANDOFF_BANK_LEF=$work/views/rlc_bank.lef HANDOFF_BANK_VIEWS=$work/views \
    HANDOFF_BANK_CLOCK_DIR=$work/views HANDOFF_TOP_BANK_VIEWS=$work/top_views HANDOFF_BANK_SPEF_DIR=$work/bank_spef \
    HANDOFF_TOP_SPEF_DIR=$work/top_spef"

# Run make handoff and compare: expect PASS|FAIL NAME PATTERN [VARIABLE=VALUE...]
expect() {
    want=$1
    name=$2
    pattern=$3
    shift 3
    # shellcheck disable=SC2086
    make --no-print-directory -f Makefile handoff $sources "$@" > "$work/$name.log" 2>&1
    status=$?
    verdict=$(grep -E "^(PASS|FAIL): handoff" "$work/$name.log" | tail -1)
    echo "$case: $name: ${verdict:-no verdict}"
    case "$want:$status" in
        PASS:0|FAIL:[1-9]*) ;;
        *) echo "FAIL: $case: $name exited with $status, $want expected"; exit 1 ;;
    esac
    case "$verdict" in
        "$want: "*) ;;
        *) echo "FAIL: $case: $name gave ${verdict:-no verdict}, $want expected"; exit 1 ;;
    esac
    if ! grep -q -- "$pattern" "$work/$name.log"; then
        echo "FAIL: $case: $name did not name '$pattern'"
        exit 1
    fi
}

# Hand off the good sources with one ECO script
expect PASS good "26 files" HANDOFF_ECO_SCRIPTS=$work/eco/bank_hold.tcl
grep -q "^# commit [0-9a-f]\{40\}" "$work/out/MANIFEST.txt" || { echo "FAIL: $case: no commit in the manifest"; exit 1; }
[ "$(grep -c -v '^#' "$work/out/MANIFEST.txt")" -eq 27 ] || { echo "FAIL: $case: the manifest does not list 26 files"; exit 1; }
tail -n +5 "$work/out/MANIFEST.txt" | while IFS="$(printf '\t')" read -r name digest source origin; do
    [ "$(sha256sum "$work/out/$name" | cut -d' ' -f1)" = "$digest" ] || { echo "FAIL: $case: $name hash"; exit 1; }
done || exit 1
grep -q "sign-off run's parasitics" "$work/out/MANIFEST.txt" || { echo "FAIL: $case: the parasitics' source is not named"; exit 1; }
cmp -s "$work/out/eco/bank_hold.tcl" "$work/eco/bank_hold.tcl" || { echo "FAIL: $case: the ECO script was not copied"; exit 1; }
[ "$(grep -v '^#' "$work/out/rlc_bank/rlc_bank_pins.txt" | cut -d' ' -f1 | tr '\n' ' ')" = "a[0] a[1] b c " ] \
    || { echo "FAIL: $case: pin order"; exit 1; }

# Take the bank's GDS away
rm "$work/bank/6_final.gds"
expect FAIL missing "missing or empty $work/bank/6_final.gds"
[ ! -e "$work/out" ] || { echo "FAIL: $case: a hand-off was left after a missing source"; exit 1; }
echo "bank 6_final.gds" > "$work/bank/6_final.gds"

# Name an ECO script that does not exist
expect FAIL eco "missing or empty $work/eco/top_hold.tcl" HANDOFF_ECO_SCRIPTS="$work/eco/bank_hold.tcl $work/eco/top_hold.tcl"

# Give the top other timing views of the bank
echo "library (rlc_bank_fast) { old }" > "$work/top_views/rlc_bank_fast.lib"
expect FAIL views "top_views/rlc_bank_fast.lib differs"
cp "$work/views/rlc_bank_fast.lib" "$work/top_views/"

# Move one top pin off the east edge
expect FAIL pins "b touches no edge" HANDOFF_TOP_DEF=$work/moved.def
echo "PASS: $case"
