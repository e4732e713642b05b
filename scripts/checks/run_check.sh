#!/bin/sh
# Own sign-off check runner

verdicts=$1
key=$2
shift 2
mkdir -p "$verdicts"
log=$verdicts/$key.log
rm -f "$verdicts/$key.verdict"

# Run the check
echo "check $key: $*" > "$log"
"$@" >> "$log" 2>&1
status=$?

# Judge it by its exit status and its verdict lines
# A check passes only if it exits 0 and prints a PASS line and no FAIL line, and the figure joins every PASS line. The
# runner itself always exits 0, so that every check runs before the summary judges them all.
passed=$(grep -E '^PASS:' "$log" | sed -E "s/^PASS: *($key: )?//" | awk '{ printf "%s%s", (NR > 1 ? "; " : ""), $0 }')
failed=$(grep -E '^FAIL:' "$log" | head -1 | sed -E "s/^FAIL: *($key: )?//")
if [ $status -eq 0 ] && [ -n "$passed" ] && [ -z "$failed" ]; then
    verdict="PASS $passed"
elif [ -n "$failed" ]; then
    verdict="FAIL $failed"
elif [ $status -ne 0 ]; then
    verdict="FAIL exit status $status: $(tail -1 "$log")"
else
    verdict="FAIL no verdict line: $(tail -1 "$log")"
fi
echo "$verdict" > "$verdicts/$key.verdict"
echo "$key: $verdict"
