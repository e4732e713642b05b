#!/bin/sh
# Top routing layer check against a signal wire on M8

cd "$(dirname "$0")/../.." || exit 1
case=check_routing_layers_top_m8
. scripts/checks/expect.sh
top=${CHECK_TOP_DEF:-build/signoff/rlc_top/layout/final.def}
need "$top"

expect PASS routing_layers_top "signals up to M7" CHECK_TOP_DEF="$top"
python3 scripts/checks/def_edit.py "$top" "$verdicts/m8.def" --wire M8 || exit 1
expect FAIL routing_layers_top "'M8': 1" CHECK_TOP_DEF="$verdicts/m8.def"
echo "PASS: $case"
