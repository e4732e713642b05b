#!/bin/sh
# Bank outline checks against a taller, a smaller and a larger die

cd "$(dirname "$0")/../.." || exit 1
case=check_bank_outline
. scripts/checks/expect.sh
bank=${CHECK_BANK_DEF:-build/signoff/rlc_bank/layout/final.def}
need "$bank"

expect PASS bank_aspect "2.000 to 1" CHECK_BANK_DEF="$bank"
expect PASS bank_utilization "at synthesis" CHECK_BANK_DEF="$bank"

# Raise the die to 140 um, a ratio of 1.85
python3 scripts/checks/def_edit.py "$bank" "$verdicts/taller.def" --die 259200 140000 || exit 1
expect FAIL bank_aspect "1.851 to 1" CHECK_BANK_DEF="$verdicts/taller.def"

# Shrink the die to 230.4 by 115.2 um, which keeps the ratio
python3 scripts/checks/def_edit.py "$bank" "$verdicts/smaller.def" --die 230400 115200 || exit 1
expect FAIL bank_utilization "target 50%" CHECK_BANK_DEF="$verdicts/smaller.def"

# Grow the die by one grid step to 263.52 by 131.76 um, which leaves the cells under 50%
python3 scripts/checks/def_edit.py "$bank" "$verdicts/larger.def" --die 263520 131760 || exit 1
expect FAIL bank_utilization "target 50%" CHECK_BANK_DEF="$verdicts/larger.def"
echo "PASS: $case"
