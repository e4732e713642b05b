#!/bin/bash
# Scan shift through every chain of one level's netlist

set -u
cd "$(dirname "$0")/../.."
level=$1
build=${GATE_BUILD:-build/gate}/scan_$level
simulate=${GATE_SIMULATE:-tools/gate_sim.sh}
bank_netlist=${BANK_NETLIST:-build/signoff/rlc_bank/layout/final.v}
bank_chains=${BANK_CHAINS:-build/rlc_bank/results/asap7/rlc_bank/base/scan_chains.txt}
top_netlist=${TOP_NETLIST:-build/signoff/rlc_top/layout/final.v}
top_chains=${TOP_CHAINS:-build/rlc_top/results/asap7/rlc_top/base/scan_chains.txt}
margin=64

fail() {
    echo "FAIL: scan shift rlc_$level, $1"
    exit 1
}

# Pick the netlists, bench and chain lists of the level
case $level in
    bank)
        netlists=("$bank_netlist")
        chain_lists=("$bank_chains:0")
        pairs=("$bank_netlist=$bank_chains")
        memories="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv"
        ;;
    top)
        netlists=("$bank_netlist" "$top_netlist")
        chain_lists=("$top_chains:0" "$bank_chains:41:4:16")
        pairs=("$bank_netlist=$bank_chains" "$top_netlist=$top_chains")
        memories="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv"
        ;;
    *)
        echo "usage: scan_shift.sh bank|top"
        exit 2
        ;;
esac
for file in "${netlists[@]}" "${chain_lists[@]%%:*}"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# Shift a pattern of the longest chain plus a margin, and as many cycles again to bring it out
longest=$(cat "${chain_lists[@]%%:*}" | awk '!/^#/ && $2 + 1 > most { most = $2 + 1 } END { print most + 0 }')
[ "$longest" -gt 0 ] || fail "no chains listed"
cycles=$(( 2 * longest + margin ))
echo "scan shift rlc_$level: ${netlists[*]}, longest chain $longest, $cycles cycles"
tb/gate/cell_models.sh "$build/models" > "$build/models.log" || fail "no cell models ($(tail -1 "$build/models.log"))"
# shellcheck disable=SC2086
"$simulate" "$build/shift.log" "rlc_${level}_shift_tb" "$build/models/cells.f" $memories "${netlists[@]}" \
    "tb/gate/rlc_${level}_shift_tb.sv" "+cycles=$cycles" "+seed=${SHIFT_SEED:-1}" || fail "the simulation failed"

# Judge every chain
arguments=()
for entry in "${chain_lists[@]}"; do arguments+=(--chains "$entry"); done
for entry in "${pairs[@]}"; do arguments+=(--netlist "$entry"); done
python3 tb/gate/check_shift.py "$build/shift.log" --name "rlc_$level" --margin $margin "${arguments[@]}" \
    > "$build/chains.txt" 2>&1
status=$?
verdict=$(tail -1 "$build/chains.txt")
case $verdict in
    "PASS: scan shift rlc_$level, "* | "FAIL: scan shift rlc_$level, "*) ;;
    *) fail "the check stopped: $verdict" ;;
esac
grep "^netlist" "$build/chains.txt"
grep "^chain .*FAIL" "$build/chains.txt" | head -20
echo "scan shift rlc_$level: chain table in $build/chains.txt"
echo "$verdict"
exit $status
