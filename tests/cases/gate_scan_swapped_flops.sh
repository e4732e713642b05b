#!/bin/bash
# Scan shift check against two flops that swap their scan inputs

set -u
cd "$(dirname "$0")/../.."
build=${GATE_BUILD:-build/gate}/cases/scan_swapped_flops
netlist=${BANK_NETLIST:-build/signoff/rlc_bank/layout/final.v}
chains=${BANK_CHAINS:-build/rlc_bank/results/asap7/rlc_bank/base/scan_chains.txt}
mkdir -p "$build"
for file in "$netlist" "$chains"; do
    [ -f "$file" ] || { echo "FAIL: gate_scan_swapped_flops: missing $file"; exit 1; }
done

echo "gate_scan_swapped_flops: swap the scan inputs of chain 9, positions 100 and 300"
first=$(awk '$1 == 9 && $2 == 100 { print $3 }' "$chains")
second=$(awk '$1 == 9 && $2 == 300 { print $3 }' "$chains")
length=$(awk '$1 == 9' "$chains" | wc -l)
python3 tb/gate/netlist_edit.py "$netlist" "$build/final.v" --swap "$first:SI" "$second:SI" || {
    echo "FAIL: gate_scan_swapped_flops: no edit"
    exit 1
}

echo "gate_scan_swapped_flops: scan shift of the faulty bank"
if GATE_BUILD=$build BANK_NETLIST=$build/final.v BANK_CHAINS=$chains tb/gate/scan_shift.sh bank > "$build/run.log" 2>&1; then
    sed 's/^/    /' "$build/run.log"
    echo "FAIL: gate_scan_swapped_flops: the check passed a chain with swapped flops"
    exit 1
fi
sed 's/^/    /' "$build/run.log"
failing=$(grep -c "^chain .*FAIL" "$build/scan_bank/chains.txt")
if ! grep -q "^chain   9 .*FAIL length $((length - 200)), not $length" "$build/scan_bank/chains.txt" || [ "$failing" -ne 1 ]; then
    echo "FAIL: gate_scan_swapped_flops: the check failed, but not on the length of chain 9 alone"
    exit 1
fi
echo "PASS: gate_scan_swapped_flops"
