#!/bin/sh
# Flat timing of the whole design against a tighter clock

cd "$(dirname "$0")/../.." || exit 1
case=check_flat_timing_top_tight
. scripts/checks/expect.sh
netlist=${FLAT_TOP_NETLIST:-build/signoff/rlc_top/layout/final.v}
spefs=${FLAT_TOP_SPEF_DIR:-build/signoff/rlc_top/parasitics}
need "$netlist" "$spefs/SS.spef"

expect PASS flat_timing_ss_func "boundary setup" FLAT_TOP_NETLIST="$netlist" FLAT_TOP_SPEF_DIR="$spefs"

# Tighten the clock from 1000 to 800 ps
sed 's/-period 1000 /-period 800 /' constraints/rlc_top_func.sdc > "$verdicts/tight_clock.sdc"
grep -q -- "-period 800 " "$verdicts/tight_clock.sdc" || { echo "FAIL: $case: no clock to tighten"; exit 1; }
expect FAIL flat_timing_ss_func "negative setup slack" FLAT_TOP_NETLIST="$netlist" FLAT_TOP_SPEF_DIR="$spefs" \
    FLAT_SDC="$verdicts/tight_clock.sdc"
echo "PASS: $case"
