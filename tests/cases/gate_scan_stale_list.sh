#!/bin/bash
# Scan shift check against a chain list that does not match the netlist

set -u
cd "$(dirname "$0")/../.."
build=${GATE_BUILD:-build/gate}/cases/scan_stale_list
netlist=${BANK_NETLIST:-build/signoff/rlc_bank/layout/final.v}
chains=${BANK_CHAINS:-build/rlc_bank/results/asap7/rlc_bank/base/scan_chains.txt}
mkdir -p "$build"
for file in "$netlist" "$chains"; do
    [ -f "$file" ] || { echo "FAIL: gate_scan_stale_list: missing $file"; exit 1; }
done

echo "gate_scan_stale_list: rename the flop at chain 2, position 40, in a copy of the chain list"
awk '$1 == 2 && $2 == 40 { $3 = $3 "_old" } { print }' "$chains" > "$build/scan_chains.txt"
if cmp -s "$chains" "$build/scan_chains.txt"; then
    echo "FAIL: gate_scan_stale_list: no edit"
    exit 1
fi

echo "gate_scan_stale_list: scan shift of the bank with the stale list"
if GATE_BUILD=$build BANK_NETLIST=$netlist BANK_CHAINS=$build/scan_chains.txt tb/gate/scan_shift.sh bank > "$build/run.log" 2>&1; then
    sed 's/^/    /' "$build/run.log"
    echo "FAIL: gate_scan_stale_list: the check passed a stale chain list"
    exit 1
fi
sed 's/^/    /' "$build/run.log"
if ! grep -q "^FAIL: scan shift rlc_bank, the chain list .* does not match .* (1 scan flops unlisted, 1 listed flops missing)" \
    "$build/run.log"; then
    echo "FAIL: gate_scan_stale_list: the check failed, but not on the renamed flop"
    exit 1
fi
echo "PASS: gate_scan_stale_list"
