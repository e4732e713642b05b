#!/bin/bash
# Scan shift check against an open scan input

set -u
cd "$(dirname "$0")/../.."
build=${GATE_BUILD:-build/gate}/cases/scan_open_input
netlist=${BANK_NETLIST:-build/signoff/rlc_bank/layout/final.v}
chains=${BANK_CHAINS:-build/rlc_bank/results/asap7/rlc_bank/base/scan_chains.txt}
mkdir -p "$build"
for file in "$netlist" "$chains"; do
    [ -f "$file" ] || { echo "FAIL: gate_scan_open_input: missing $file"; exit 1; }
done

echo "gate_scan_open_input: open the scan input of chain 5, position 250"
flop=$(awk '$1 == 5 && $2 == 250 { print $3 }' "$chains")
python3 tb/gate/netlist_edit.py "$netlist" "$build/final.v" --open "$flop:SI" || { echo "FAIL: gate_scan_open_input: no edit"; exit 1; }

echo "gate_scan_open_input: scan shift of the faulty bank"
if GATE_BUILD=$build BANK_NETLIST=$build/final.v BANK_CHAINS=$chains tb/gate/scan_shift.sh bank > "$build/run.log" 2>&1; then
    sed 's/^/    /' "$build/run.log"
    echo "FAIL: gate_scan_open_input: the check passed an open scan input"
    exit 1
fi
sed 's/^/    /' "$build/run.log"
failing=$(grep -c "^chain .*FAIL" "$build/scan_bank/chains.txt")
if ! grep -q "^chain   5 .*FAIL the pattern never comes out" "$build/scan_bank/chains.txt" || [ "$failing" -ne 1 ]; then
    echo "FAIL: gate_scan_open_input: the check failed, but not on chain 5 alone"
    exit 1
fi
echo "PASS: gate_scan_open_input"
