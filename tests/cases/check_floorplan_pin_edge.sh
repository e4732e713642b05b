#!/bin/sh
# Floorplan check against a pin off the spine edge
#
# Runs scripts/check_floorplan.py on the placed bank, which must pass, and on a copy whose req_valid pin is
# moved to the left edge, which must fail on the pin sides.

set -e
build=${BANK_BUILD:-build/rlc_bank}
placed=$build/results/asap7/rlc_bank/base/3_place.def
bad=$build/tests/pin_on_left_edge.def
lefs=$(for lef in asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
           asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_128x64; do
           printf ' --lef %s/platforms/asap7/lef/%s.lef' "${FLOW_HOME:-/opt/orfs/flow}" "$lef"; done)
check() { python3 scripts/check_floorplan.py "$1" --config flow/rlc_bank/config.mk $lefs; }

if [ ! -f "$placed" ]; then
    echo "FAIL: no placed bank at $placed"
    exit 1
fi

echo "check_floorplan_pin_edge: the placed bank"
check "$placed" > "$build/tests.log" 2>&1 || { tail -5 "$build/tests.log"; echo "FAIL: the placed bank fails the check"; exit 1; }

echo "check_floorplan_pin_edge: req_valid moved to the left edge"
mkdir -p "$(dirname "$bad")"
python3 - "$placed" "$bad" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
moved, count = re.subn(r"(- req_valid \+ NET req_valid .*?\+ FIXED \( )-?\d+ -?\d+( \) N)", r"\g<1>250 60000\g<2>", text, count=1, flags=re.S)
if count != 1:
    sys.exit("no req_valid pin to move")
open(sys.argv[2], "w").write(moved)
PYTHON
if check "$bad" > "$build/tests_bad.log" 2>&1; then
    echo "FAIL: the check passed a pin off the spine edge"
    exit 1
fi
if ! grep -q "^FAIL: pin sides: .*req_valid" "$build/tests_bad.log"; then
    tail -5 "$build/tests_bad.log"
    echo "FAIL: the check failed, but not on the moved pin"
    exit 1
fi
grep "^FAIL: pin sides" "$build/tests_bad.log"
echo "PASS: check_floorplan_pin_edge"
