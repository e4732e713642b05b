#!/bin/bash
# Four-state reset check against a netlist register that ignores the reset

set -u
cd "$(dirname "$0")/../.."
build=${GATE_BUILD:-build/gate}/cases/four_state_netlist_reset
netlist=${BANK_NETLIST:-build/signoff/rlc_bank/layout/final.v}
mkdir -p "$build"
[ -f "$netlist" ] || { echo "FAIL: gate_four_state_netlist_reset: missing $netlist"; exit 1; }

echo "gate_four_state_netlist_reset: feed u_credits.outstanding[0] from its own output"
flop=$(grep -o '\\u_credits\.outstanding\[0\]\$\S*' "$netlist" | head -1)
[ -n "$flop" ] || { echo "FAIL: gate_four_state_netlist_reset: no flop u_credits.outstanding[0] in $netlist"; exit 1; }
python3 tb/gate/netlist_edit.py "$netlist" "$build/final.v" --feedback "$flop" || {
    echo "FAIL: gate_four_state_netlist_reset: no edit"
    exit 1
}

echo "gate_four_state_netlist_reset: four-state reset run of the faulty bank"
if GATE_BUILD=$build BANK_NETLIST=$build/final.v tb/gate/four_state.sh bank netlist > "$build/run.log" 2>&1; then
    sed 's/^/    /' "$build/run.log"
    echo "FAIL: gate_four_state_netlist_reset: the check passed a register without reset"
    exit 1
fi
grep -E "OUTPUT .* FAIL|four-state" "$build/run.log" | sed 's/^ */    /'
if ! grep -q "RESET OUTPUT req_credit FAIL unknown" "$build/run.log"; then
    echo "FAIL: gate_four_state_netlist_reset: the check failed, but req_credit was not unknown"
    exit 1
fi
echo "PASS: gate_four_state_netlist_reset"
