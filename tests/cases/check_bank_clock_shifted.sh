#!/bin/sh
# Bank clock boundary check against a bank insertion 100 ps longer than routed

cd "$(dirname "$0")/../.." || exit 1
case=check_bank_clock_shifted
. scripts/checks/expect.sh
reports=${CHECK_BANK_CLOCK_DIR:-build/rlc_bank/reports/asap7/rlc_bank/base}
need "$reports/6_final_clock_slow.rpt" "$reports/6_final_clock_typical.rpt" "$reports/6_final_clock_fast.rpt"

expect PASS bank_clock_boundary "bound 30 ps" CHECK_BANK_CLOCK_DIR="$reports"

# Add 100 ps to the mean insertion of the bank's port registers at every corner
mkdir -p "$verdicts/shifted"
for corner in slow typical fast; do
    awk 'NR == 1 && match($0, /mean [-0-9.]+ ps/) {
             mean = substr($0, RSTART + 5, RLENGTH - 8) + 100
             $0 = substr($0, 1, RSTART - 1) "mean " sprintf("%.1f", mean) " ps" substr($0, RSTART + RLENGTH)
         } { print }' "$reports/6_final_clock_$corner.rpt" > "$verdicts/shifted/6_final_clock_$corner.rpt"
    head -1 "$verdicts/shifted/6_final_clock_$corner.rpt"
done
expect FAIL bank_clock_boundary "u_bank_3 at fast" CHECK_BANK_CLOCK_DIR="$verdicts/shifted"
echo "PASS: $case"
