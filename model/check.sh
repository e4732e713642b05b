#!/bin/sh
# Model check run

model=$1
fault=${2:-0}
build=${BUILD:-../build/model}
threads=${THREADS:-2}
limit=${TIME_LIMIT:-300}

name=$model
source=$model.m
mkdir -p "$build" || exit 2

# Set the planted fault in a copy. A run with a fault passes only if the
# verifier reports an error.
if [ "$fault" != 0 ]; then
  name=${model}_fault$fault
  source=$build/$name.m
  sed "s/^  FAULT: 0;\$/  FAULT: $fault;/" "$model.m" > "$source"
  if ! grep -q "^  FAULT: $fault;\$" "$source"; then
    echo "$name: FAIL, no FAULT constant in $model.m"
    exit 2
  fi
fi

# Generate and compile the verifier
if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur not found (Debian package rumur)"
  exit 2
fi
echo "$name: generating the verifier"
rumur --threads "$threads" --pack-state off --output "$build/$name.c" "$source" || exit 2
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 2

# Run it against the time limit
echo "$name: checking, limit $limit s, $threads threads"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired.*/\1/p' "$build/$name.log" | tail -n 1)
found=$(sed -n '/error trace for the error/{n;n;p;q;}' "$build/$name.log" | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: /assertion: /')
if [ -z "$found" ]; then
  found=$(grep -m 1 'liveness property .* violated\|deadlock' "$build/$name.log" | sed 's/^[[:space:]]*//')
fi
summary="${states:-?} states, $elapsed s"

# Judge the outcome
if [ "$status" = 124 ]; then
  echo "$name: FAIL, no result within $limit s ($summary)"
  exit 1
fi
if [ "$status" = 0 ] && grep -q 'No error found' "$build/$name.log"; then
  if [ "$fault" = 0 ]; then
    echo "$name: PASS, no error ($summary)"
    exit 0
  fi
  echo "$name: FAIL, planted fault $fault not caught ($summary)"
  exit 1
fi
if [ "$status" = 1 ] && [ -n "$found" ]; then
  if [ "$fault" = 0 ]; then
    echo "$name: FAIL, $found ($summary, trace in $build/$name.log)"
    exit 1
  fi
  echo "$name: PASS, planted fault caught: $found ($summary)"
  exit 0
fi
echo "$name: FAIL, verifier ended with status $status and no verdict ($summary)"
exit 1
