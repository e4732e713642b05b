#!/bin/sh
# Flat timing against missing and partly missing parasitics

cd "$(dirname "$0")/../.." || exit 1
case=check_flat_timing_parasitics
. scripts/checks/expect.sh
spef=${FLAT_BANK_SPEF_DIR:-build/signoff/rlc_bank/parasitics}/SS.spef
need "$spef"

# Drop every hundredth net from the bank's parasitics
mkdir -p "$verdicts/thinned"
python3 - "$spef" "$verdicts/thinned/SS.spef" <<'PYTHON'
import sys

text = open(sys.argv[1]).read()
head, *nets = text.split("\n*D_NET ")
kept = [net for index, net in enumerate(nets) if index % 100 != 50]
open(sys.argv[2], "w").write("\n*D_NET ".join([head] + kept))
print(f"kept {len(kept)} of {len(nets)} nets")
PYTHON
expect FAIL flat_bank_ss_func "loaded drivers without parasitics" FLAT_BANK_SPEF_DIR="$verdicts/thinned"

# Point the check at a folder without parasitics
expect FAIL flat_bank_ss_func "missing input" FLAT_BANK_SPEF_DIR="$verdicts/none"
echo "PASS: $case"
