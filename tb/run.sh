#!/bin/bash
# Testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

design=${DESIGN:-designs/rlc_top.json}
inside_checks=${INSIDE_CHECKS:-1}
runs=${RUNS:-}
build=${BUILD:-build/tb}
jobs=${JOBS:-4}
period=${PERIOD_NS:-1.0}
pending_fills=${PENDING_FILLS:-}
cell_models=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
mkdir -p "$build/logs"

# List the sources and runs of the bench
python3 - "$design" "$build" "$inside_checks" "$runs" <<'EOF' || exit 1
import json, sys
design_path, build, inside, runs = sys.argv[1], sys.argv[2], sys.argv[3] == "1", sys.argv[4].strip()
design = json.load(open(design_path))
bench = design.get("bench")
if not bench:
    sys.exit(f"{design_path} has no bench")
files = design["files"] + bench["files"]
if inside:
    files += ["tb/rlc_fill_checks.sv", "tb/rlc_tag_checks.sv", "tb/rlc_checks_bind.sv"]
with open(f"{build}/files.f", "w") as out:
    for path in ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x128.sv",
                 "tb/models/fakeregfile_128x64.sv"] + files:
        out.write(path + "\n")
with open(f"{build}/runs.txt", "w") as out:
    for plusargs in (runs.split("\n") if runs else bench["plusargs"]):
        out.write(plusargs + "\n")
with open(f"{build}/top.txt", "w") as out:
    out.write(bench["top"] + "\n")
EOF

[ -f "$cell_models" ] || { echo "clock gate cell model $cell_models not found"; exit 1; }

# Replace the endpoint's configuration package when another PENDING_FILLS is asked for
if [ -n "$pending_fills" ]; then
  package=rtl/common/rlc_config_pkg.sv
  sed "s/localparam int PENDING_FILLS = [0-9]*;/localparam int PENDING_FILLS = $pending_fills;/" "$package" \
    > "$build/rlc_config_pkg.sv"
  grep -q "PENDING_FILLS = $pending_fills;" "$build/rlc_config_pkg.sv" || { echo "no PENDING_FILLS in $package"; exit 1; }
  grep -qx "$package" "$build/files.f" || { echo "$package is not in the bench's files"; exit 1; }
  sed -i "s|^$package\$|$build/rlc_config_pkg.sv|" "$build/files.f"
fi

# Build once, with the checks bound inside the design unless INSIDE_CHECKS=0 (for a netlist)
echo "building $(cat "$build/top.txt") from $design, inside checks $inside_checks, PENDING_FILLS ${pending_fills:-default}"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
  --top-module "$(cat "$build/top.txt")" -f "$build/files.f" -v "$cell_models" \
  -Mdir "$build/obj" -o bench > "$build/logs/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 "%Error" "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry, at most $jobs at a time
run_one() {
  local plusargs=$1
  local name
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  local log="$build/logs/$name.log"
  local begin end status
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  local seconds
  seconds=$(echo "$end - $begin" | bc)
  if [ $status -eq 0 ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" &&
     [ "$(grep "^BENCH " "$log" | tail -1)" = "BENCH PASS" ]; then
    printf "%-28s PASS  %6.1f s\n" "$name" "$seconds"
  else
    printf "%-28s FAIL  %6.1f s  (exit %d) %s\n" "$name" "$seconds" "$status" \
      "$(grep -m 1 "\] ERROR\|%Error" "$log" | cut -c 1-160)"
  fi
  grep "^FIGURE " "$log" | sed "s/^/    /"
}
export -f run_one
export build period

start=$(date +%s.%N)
tr '\n' '\0' < "$build/runs.txt" | xargs -0 -P "$jobs" -I {} bash -c 'run_one "$@"' _ {} > "$build/summary.txt"
cat "$build/summary.txt"
echo "all runs in $(echo "$(date +%s.%N) - $start" | bc | cut -c 1-6) s of wall time"
if grep -q " FAIL " "$build/summary.txt"; then
  echo "bench FAILED"
  exit 1
fi
echo "bench passed"
