#!/bin/sh
# SLVT share against a bank with half its RVT cells swapped to SLVT

cd "$(dirname "$0")/../.." || exit 1
case=check_slvt_share_swap
. scripts/checks/expect.sh
bank=${CHECK_BANK_DEF:-build/signoff/rlc_bank/layout/final.def}
need "$bank"

expect PASS slvt_share_bank "SLVT" CHECK_BANK_DEF="$bank"
python3 scripts/checks/def_edit.py "$bank" "$verdicts/swapped.def" --swap-vt R SL 2 || exit 1
expect FAIL slvt_share_bank "limit 35%" CHECK_BANK_DEF="$verdicts/swapped.def"
echo "PASS: $case"
