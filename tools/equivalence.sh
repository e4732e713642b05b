#!/bin/sh
# Layout netlist against the RTL
#
# Usage: equivalence.sh JOB WORK NETLIST STAGES LIBERTY... -- RTL...
# EQ_TOP, EQ_PARAMETERS (NAME=VALUE ...), EQ_REMOVED_PORTS and EQ_THREADS come from the environment.

set -e
job=$1 work=$2 netlist=$3 stages=$4
shift 4
libraries=
while [ "$1" != "--" ]; do libraries="$libraries $1"; shift; done
shift

# Work in the real folder: eqcheck refuses a path through a link, and inputs in its working folder
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Write the reference, without the ports that the layout adds
echo "equivalence: reference of $EQ_TOP"
parameters=
for pair in $EQ_PARAMETERS; do parameters="$parameters -G $pair"; done
removed=
for port in $EQ_REMOVED_PORTS; do removed="$removed --remove-port $port"; done
lib_flags=
for library in $libraries; do lib_flags="$lib_flags --lib $library"; done
gatesyn ref --top "$EQ_TOP" $parameters $lib_flags -o "$work/in/ref.v" $removed --findings "$work/in/ref.found" "$@" \
    > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 1; }

# List the reference's unknown values, which the job lets take any value (golden_x: dont_care)
if grep -q "^stop " "$work/in/ref.found"; then
    grep "^stop " "$work/in/ref.found"
    exit 1
fi
grep -E "^(x|z|undriven|full_case|parallel_case) " "$work/in/ref.found" | sed 's/^/equivalence: unknown in the reference: /' || true

# Copy the netlist without the added ports and the physical cells, and the synthesis stages as hints
ports=
for port in $EQ_REMOVED_PORTS; do ports="$ports --port $port"; done
python3 scripts/netlist_without_ports.py "$netlist" "$work/in/net.v" $ports --drop 'TAPCELL*' --drop 'FILLER*' --drop 'DECAP*'
cp -r "$stages" "$work/in/stages"

# Fill in the job and run it; only exit code 0 is a proof
list=$(for library in $libraries; do printf "'%s', " "$library"; done)
sed -e "s|@LIBERTY@|[${list%, }]|" -e "s|@THREADS@|${EQ_THREADS:-1}|" "$job" > "$work/job.yaml"
echo "equivalence: $netlist against the RTL"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict" "$work/run.log" "$work/eqcheck.log" 2>/dev/null | tail -1
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equivalence: PASS"
