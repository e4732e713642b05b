#!/bin/sh
# Via spacing check against two V4 cuts added at 32 nm (short edges facing) and 31.1 nm (corner to corner)

cd "$(dirname "$0")/../.." || exit 1
case=check_via_spacing_gap
. scripts/checks/expect.sh
gds=${CHECK_BANK_GDS:-build/rlc_bank/results/asap7/rlc_bank/base/6_final.gds}
need "$gds"

expect PASS via_spacing_bank "no gap under its bound" CHECK_BANK_GDS="$gds"
python3 tests/cases/via_spacing_probe.py "$gds" "$verdicts/gap.gds" || exit 1
expect FAIL via_spacing_bank "V4 2 under 33 nm" CHECK_BANK_GDS="$verdicts/gap.gds"
echo "PASS: $case"
