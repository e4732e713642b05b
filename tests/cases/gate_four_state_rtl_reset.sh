#!/bin/bash
# Four-state reset check against RTL registers without their reset

set -u
cd "$(dirname "$0")/../.."
build=${GATE_BUILD:-build/gate}/cases/four_state_rtl_reset
mkdir -p "$build"
failed=0

# Copy one RTL file without the first line that matches exactly
without_line() {
    python3 - "$1" "$2" "$3" <<'PYTHON'
import sys

source, line, copy = sys.argv[1:]
lines = open(source).read().split("\n")
hits = [index for index, text in enumerate(lines) if text.strip() == line]
if not hits:
    sys.exit(f"no line '{line}' in {source}")
del lines[hits[0]]
open(copy, "w").write("\n".join(lines))
PYTHON
}

# Run one level on one copy, and expect a failure on the given outputs
expect_unknown() {
    local name=$1 level=$2 original=$3 line=$4
    shift 4
    local folder=$build/$name
    mkdir -p "$folder"
    echo "gate_four_state_rtl_reset: $name, '$line' taken out of $original"
    without_line "$original" "$line" "$folder/$(basename "$original")" || { failed=1; return; }
    if GATE_BUILD=$folder RTL_REPLACE="$original=$folder/$(basename "$original")" tb/gate/four_state.sh "$level" rtl \
        > "$folder/run.log" 2>&1; then
        sed 's/^/    /' "$folder/run.log"
        echo "FAIL: gate_four_state_rtl_reset: $name passed"
        failed=1
        return
    fi
    grep -E "OUTPUT .* FAIL|four-state" "$folder/run.log" | sed 's/^ */    /'
    for output in "$@"; do
        if ! grep -q "RESET OUTPUT $output FAIL unknown" "$folder/run.log"; then
            echo "FAIL: gate_four_state_rtl_reset: $name failed, but $output was not unknown"
            failed=1
        fi
    done
}

expect_unknown bank_outstanding bank rtl/bank/rlc_bank_credits.sv "outstanding <= '0;" req_credit
expect_unknown top_owed top rtl/top/rlc_credit_return.sv "owed <= OWED_BITS'(CREDITS);" \
    client0_req_credit client1_req_credit link_inv_credit
expect_unknown top_reply_ready top rtl/top/rlc_ring_slave.sv "reply_ready <= 1'b0;" ring_out_valid

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "PASS: gate_four_state_rtl_reset"
