#!/bin/sh
# Memory gate of the top sign-off runs: it must refuse bad arguments, time out on memory that never comes free,
# keep the gap after a caller has passed, and pass once memory is free

cd "$(dirname "$0")/../.." || exit 1
case=signoff_memory_gate
dir=build/checks/tests/$case
rm -rf "$dir"
mkdir -p "$dir"
stamp=$dir/gate.stamp

# gate WANT ARGS...: run the gate and compare its exit status (0 or 1) and its last line
gate() {
    want=$1
    shift
    scripts/wait_memory.sh "$@" > "$dir/gate.log" 2>&1
    status=$?
    line=$(tail -1 "$dir/gate.log")
    echo "$case: $* -> exit $status: $line"
    [ "$status" = "$want" ] || { echo "FAIL: $case: exit $status, $want expected"; exit 1; }
    case "$want:$line" in
        0:"wait_memory: "*passed*|1:"wait_memory: FAIL"*) ;;
        *) echo "FAIL: $case: unexpected line"; exit 1 ;;
    esac
}

gate 1 "$stamp" 32 20
gate 1 "$stamp" many 20 2 0
gate 1 "$stamp" 1000000 0 0 0
[ -s "$stamp" ] && { echo "FAIL: $case: a gate that failed marked the stamp passed"; exit 1; }
gate 0 "$stamp" 0 0 0 1
grep -q '^passed ' "$stamp" || { echo "FAIL: $case: the gate passed without marking the stamp"; exit 1; }
gate 1 "$stamp" 0 20 0 0
echo "PASS: $case"
