#!/bin/sh
# SLVT share of the top and the design against cells swapped to SLVT

cd "$(dirname "$0")/../.." || exit 1
case=check_slvt_share_top_swap
. scripts/checks/expect.sh
bank=${CHECK_BANK_DEF:-build/signoff/rlc_bank/layout/final.def}
top=${CHECK_TOP_DEF:-build/signoff/rlc_top/layout/final.def}
need "$bank" "$top"

expect PASS slvt_share_top "SLVT" CHECK_BANK_DEF="$bank" CHECK_TOP_DEF="$top"
expect PASS slvt_share_design "SLVT" CHECK_BANK_DEF="$bank" CHECK_TOP_DEF="$top"

# Swap half the top's RVT cells
python3 scripts/checks/def_edit.py "$top" "$verdicts/top_swapped.def" --swap-vt R SL 2 || exit 1
expect FAIL slvt_share_top "limit 35%" CHECK_BANK_DEF="$bank" CHECK_TOP_DEF="$verdicts/top_swapped.def"

# Swap every RVT cell of the bank, which counts four times in the design
python3 scripts/checks/def_edit.py "$bank" "$verdicts/bank_swapped.def" --swap-vt R SL 1 || exit 1
expect FAIL slvt_share_design "limit 35%" CHECK_BANK_DEF="$verdicts/bank_swapped.def" CHECK_TOP_DEF="$top"
echo "PASS: $case"
