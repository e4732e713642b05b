#!/bin/sh
# Top pin side check against a client pin on the link edge

cd "$(dirname "$0")/../.." || exit 1
case=check_pin_sides_top_moved
. scripts/checks/expect.sh
top=${CHECK_TOP_DEF:-build/signoff/rlc_top/layout/final.def}
need "$top"

expect PASS pin_sides_top "signal pins on their edge" CHECK_TOP_DEF="$top"
python3 scripts/checks/def_edit.py "$top" "$verdicts/moved.def" --mirror-pin client0_req_valid || exit 1
expect FAIL pin_sides_top "client0_req_valid on east, expected west" CHECK_TOP_DEF="$verdicts/moved.def"
echo "PASS: $case"
