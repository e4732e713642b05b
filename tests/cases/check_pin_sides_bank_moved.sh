#!/bin/sh
# Bank pin side check against a pin off the spine edge and a pin on the wrong layer

cd "$(dirname "$0")/../.." || exit 1
case=check_pin_sides_bank_moved
. scripts/checks/expect.sh
bank=${CHECK_BANK_DEF:-build/signoff/rlc_bank/layout/final.def}
need "$bank"

expect PASS pin_sides_bank "1251 of 1251" CHECK_BANK_DEF="$bank"

# Move req_valid into the core
python3 scripts/checks/def_edit.py "$bank" "$verdicts/moved.def" --move-pin req_valid 250 60000 || exit 1
expect FAIL pin_sides_bank "req_valid on no edge" CHECK_BANK_DEF="$verdicts/moved.def"

# Put rsp_valid on M4
python3 scripts/checks/def_edit.py "$bank" "$verdicts/layer.def" --pin-layer rsp_valid M4 || exit 1
expect FAIL pin_sides_bank "rsp_valid on M4" CHECK_BANK_DEF="$verdicts/layer.def"
echo "PASS: $case"
