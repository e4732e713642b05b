#!/bin/sh
# Bank reserved-track check against a wire on a reserved M6 track

cd "$(dirname "$0")/../.." || exit 1
case=check_reserved_bank_probe
. scripts/checks/expect.sh
database=${CHECK_BANK_DB:-build/rlc_bank/results/asap7/rlc_bank/base/6_final.odb}
need "$database"

expect PASS reserved_tracks_bank "no M6 shape" CHECK_BANK_DB="$database"
make --no-print-directory -f Makefile build/checks/tests/bank_reserved_probe.odb CHECK_BANK_DB="$database" \
    > "$verdicts/probe.log" 2>&1 || { tail -5 "$verdicts/probe.log"; echo "FAIL: $case: no probe"; exit 1; }
expect FAIL reserved_tracks_bank "1 M6 shapes within spacing" CHECK_BANK_DB=build/checks/tests/bank_reserved_probe.odb
echo "PASS: $case"
