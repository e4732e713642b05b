#!/bin/bash
# Four-state reset runs of one level, on the RTL and on the final netlist

set -u
cd "$(dirname "$0")/../.."
level=$1
shift
sources=${*:-rtl netlist}
build=${GATE_BUILD:-build/gate}/four_state_$level
simulate=${GATE_SIMULATE:-tools/gate_sim.sh}
bank_netlist=${BANK_NETLIST:-build/signoff/rlc_bank/layout/final.v}
top_netlist=${TOP_NETLIST:-build/signoff/rlc_top/layout/final.v}

# Reset lengths of each level
# The interface sets no minimum, so the top takes a pulse across one edge and one between edges. The bank takes
# four edges, the shortest that the top's reset tree gives it.
case $level in
    bank)
        edges="4"
        netlists=("$bank_netlist")
        memories="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv"
        ;;
    top)
        edges="1 0"
        netlists=("$bank_netlist" "$top_netlist")
        memories="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv"
        ;;
    *)
        echo "usage: four_state.sh bank|top [rtl] [netlist]"
        exit 2
        ;;
esac
mkdir -p "$build"
tb/gate/cell_models.sh "$build/models" > "$build/models.log" || {
    echo "FAIL: four-state rlc_$level, no cell models ($(tail -1 "$build/models.log"))"
    exit 1
}

# List the RTL of the level, with any file replaced by a copy
python3 - "designs/rlc_$level.json" "$build/rtl.f" "${RTL_REPLACE:-}" <<'PYTHON' || exit 1
import json
import os
import sys

design, listing, replace = sys.argv[1], sys.argv[2], sys.argv[3]
copies = dict(pair.split("=", 1) for pair in replace.split())
files = json.load(open(design))["files"]
for original, copy in copies.items():
    if original not in files or not os.path.isfile(copy):
        sys.exit(f"four-state: cannot replace {original} by {copy}")
with open(listing, "w") as out:
    out.writelines(copies.get(path, path) + "\n" for path in files)
PYTHON

failed=0
runs=0
figures=""
for source in $sources; do
    # Pick the design files
    if [ "$source" = rtl ]; then
        mapfile -t files < "$build/rtl.f"
        label="RTL"
    else
        files=("${netlists[@]}")
        label="netlist ${netlists[-1]}"
        missing=0
        for file in "${files[@]}"; do
            if [ ! -f "$file" ]; then
                echo "four-state rlc_$level: no netlist at $file"
                missing=1
            fi
        done
        if [ $missing -ne 0 ]; then
            failed=$((failed + 1))
            runs=$((runs + 1))
            continue
        fi
    fi

    # Run each reset length
    for edge_count in $edges; do
        log="$build/${source}_reset_$edge_count.log"
        runs=$((runs + 1))
        if [ "$edge_count" -eq 0 ]; then
            echo "four-state rlc_$level: $label, reset pin low between two rising edges"
        else
            echo "four-state rlc_$level: $label, reset pin low across $edge_count rising edge(s)"
        fi
        # shellcheck disable=SC2086
        "$simulate" "$log" "rlc_${level}_reset_tb" "$build/models/cells.f" $memories "${files[@]}" \
            "tb/gate/rlc_${level}_reset_tb.sv" "+reset_edges=$edge_count"
        status=$?
        grep -E "^RESET (START|OUTPUT .* FAIL|bank)" "$log" | sed 's/^/    /'
        verdict=$(grep -E "^RESET (PASS|FAIL)" "$log" | tail -1)
        echo "    ${verdict:-RESET FAIL no verdict, the run stopped}"
        case $status:$verdict in
            "0:RESET PASS "*)
                figures=${verdict#RESET PASS }
                ;;
            *)
                failed=$((failed + 1))
                ;;
        esac
    done
done

if [ $failed -ne 0 ]; then
    echo "FAIL: four-state rlc_$level, $failed of $runs runs failed (${sources// / and })"
    exit 1
fi
echo "PASS: four-state rlc_$level, $runs runs (${sources// / and }, reset edges ${edges// /, }), $figures"
