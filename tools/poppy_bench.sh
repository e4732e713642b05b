#!/bin/bash
# Testbench runs in Poppy, four-state

set -u
cd "$(dirname "$0")/.."

design=${DESIGN:-designs/rlc_top.json}
build=${BUILD:-build/tb/poppy}
threads=${THREADS:-4}
period=${PERIOD_NS:-1.0}
cell_models=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
mkdir -p "$build"
[ -f "$cell_models" ] || { echo "clock gate cell model $cell_models not found"; exit 1; }

# List the sources and runs of the bench
python3 - "$design" "$build" <<'EOF' || exit 1
import json, sys
design_path, build = sys.argv[1], sys.argv[2]
design = json.load(open(design_path))
bench = design.get("bench")
if not bench:
    sys.exit(f"{design_path} has no bench")
with open(f"{build}/files.f", "w") as out:
    for path in ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x128.sv",
                 "tb/models/fakeregfile_128x64.sv"] + design["files"] + bench["files"]:
        out.write(path + "\n")
with open(f"{build}/runs.txt", "w") as out:
    for plusargs in bench["plusargs"]:
        out.write(plusargs + "\n")
with open(f"{build}/top.txt", "w") as out:
    out.write(bench["top"] + "\n")
EOF

# Compile and run each entry in turn
failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  begin=$(date +%s)
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f "$build/files.f" -v "$cell_models" --top "$(cat "$build/top.txt")" \
    --timescale 1ns/1ps --threads "$threads" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - begin ))
  if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && [ "$(grep "^BENCH " "$log" | tail -1)" = "BENCH PASS" ]; then
    printf "%-28s PASS  %4d s\n" "$name" "$seconds"
  else
    printf "%-28s FAIL  %4d s  (exit %d) %s\n" "$name" "$seconds" "$status" "$(grep -m 1 "\] ERROR" "$log" | cut -c 1-160)"
    failed=1
  fi
  grep "^FIGURE " "$log" | sed "s/^/    /"
done < "$build/runs.txt"

if [ $failed -ne 0 ]; then
  echo "bench FAILED in the four-state simulator"
  exit 1
fi
echo "bench passed in the four-state simulator"
