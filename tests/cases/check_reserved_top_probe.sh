#!/bin/sh
# Top reserved-track check against a top wire on a bank's reserved M6 track

cd "$(dirname "$0")/../.." || exit 1
case=check_reserved_top_probe
. scripts/checks/expect.sh
database=${CHECK_TOP_DB:-build/rlc_top/results/asap7/rlc_top/base/6_final.odb}
need "$database"

expect PASS reserved_tracks_top "no M6 shape of the top" CHECK_TOP_DB="$database"
make --no-print-directory -f Makefile build/checks/tests/top_reserved_probe.odb CHECK_TOP_DB="$database" \
    > "$verdicts/probe.log" 2>&1 || { tail -5 "$verdicts/probe.log"; echo "FAIL: $case: no probe"; exit 1; }
expect FAIL reserved_tracks_top "VSS supply" CHECK_TOP_DB=build/checks/tests/top_reserved_probe.odb
echo "PASS: $case"
