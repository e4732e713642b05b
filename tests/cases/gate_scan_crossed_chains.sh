#!/bin/bash
# Scan shift check against two chains of the top that cross

set -u
cd "$(dirname "$0")/../.."
build=${GATE_BUILD:-build/gate}/cases/scan_crossed_chains
netlist=${TOP_NETLIST:-build/signoff/rlc_top/layout/final.v}
chains=${TOP_CHAINS:-build/rlc_top/results/asap7/rlc_top/base/scan_chains.txt}
mkdir -p "$build"
for file in "$netlist" "$chains"; do
    [ -f "$file" ] || { echo "FAIL: gate_scan_crossed_chains: missing $file"; exit 1; }
done

echo "gate_scan_crossed_chains: swap the scan inputs of chain 3, position 200, and chain 17, position 300"
first=$(awk '$1 == 3 && $2 == 200 { print $3 }' "$chains")
second=$(awk '$1 == 17 && $2 == 300 { print $3 }' "$chains")
python3 tb/gate/netlist_edit.py "$netlist" "$build/final.v" --swap "$first:SI" "$second:SI" || {
    echo "FAIL: gate_scan_crossed_chains: no edit"
    exit 1
}

echo "gate_scan_crossed_chains: scan shift of the faulty top"
if GATE_BUILD=$build TOP_NETLIST=$build/final.v TOP_CHAINS=$chains tb/gate/scan_shift.sh top > "$build/run.log" 2>&1; then
    sed 's/^/    /' "$build/run.log"
    echo "FAIL: gate_scan_crossed_chains: the check passed two crossed chains"
    exit 1
fi
sed 's/^/    /' "$build/run.log"
wrong=$(grep "^chain .*FAIL" "$build/scan_top/chains.txt" | awk '{ print $2 }' | paste -sd " ")
if [ "$wrong" != "3 17" ]; then
    echo "FAIL: gate_scan_crossed_chains: the check failed on chains '$wrong', not on 3 and 17 alone"
    exit 1
fi
echo "PASS: gate_scan_crossed_chains"
