#!/bin/sh
# Flat timing against a tighter clock and a larger hold margin

cd "$(dirname "$0")/../.." || exit 1
case=check_flat_timing_slack
. scripts/checks/expect.sh

# Time the bank alone as it is
need constraints/rlc_bank_func.sdc
expect PASS flat_bank_ss_func "setup +"
expect PASS flat_bank_ff_func "hold +"

# Tighten the clock from 1000 to 900 ps
sed 's/-period 1000 /-period 900 /' constraints/rlc_bank_func.sdc > "$verdicts/tight_clock.sdc"
grep -q -- "-period 900 " "$verdicts/tight_clock.sdc" || { echo "FAIL: $case: no clock to tighten"; exit 1; }
expect FAIL flat_bank_ss_func "negative setup slack" FLAT_SDC="$verdicts/tight_clock.sdc"

# Raise the hold uncertainty from 8 to 60 ps
sed 's/-hold 8 /-hold 60 /' constraints/rlc_bank_func.sdc > "$verdicts/hold_margin.sdc"
grep -q -- "-hold 60 " "$verdicts/hold_margin.sdc" || { echo "FAIL: $case: no hold uncertainty to raise"; exit 1; }
expect FAIL flat_bank_ff_func "negative hold slack" FLAT_SDC="$verdicts/hold_margin.sdc"
echo "PASS: $case"
