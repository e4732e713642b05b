#!/bin/sh
# Bank routing layer check against a signal wire on M7

cd "$(dirname "$0")/../.." || exit 1
case=check_routing_layers_bank_m7
. scripts/checks/expect.sh
bank=${CHECK_BANK_DEF:-build/signoff/rlc_bank/layout/final.def}
need "$bank"

expect PASS routing_layers_bank "signals up to M6" CHECK_BANK_DEF="$bank"
python3 scripts/checks/def_edit.py "$bank" "$verdicts/m7.def" --wire M7 || exit 1
expect FAIL routing_layers_bank "'M7': 1" CHECK_BANK_DEF="$verdicts/m7.def"
echo "PASS: $case"
