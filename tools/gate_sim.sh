#!/bin/bash
# Four-state simulation of a bench, on RTL or on a netlist

set -u
log=$1 top=$2 cells=$3
shift 3
threads=${SIM_THREADS:-3}
mkdir -p "$(dirname "$log")"

if ! command -v poppy > /dev/null; then
    echo "gate_sim: poppy not found" | tee "$log"
    exit 1
fi
if [ ! -s "$cells" ]; then
    echo "gate_sim: no cell model list $cells" | tee "$log"
    exit 1
fi

# Cell models as libraries, zero delay, every unset register unknown
libraries=()
while read -r file; do
    libraries+=(-v "$file")
done < "$cells"

status=0
timeout "${SIM_TIMEOUT:-1800}" poppy sim "${libraries[@]}" "$@" --top "$top" --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads" --cache "$(dirname "$log")/cache" > "$log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
    echo "gate_sim: $top did not finish in ${SIM_TIMEOUT:-1800} s" | tee -a "$log"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "gate_sim: $top exited with $status, see $log"
    grep -m 3 -i "error" "$log"
fi
exit $status
