# Expected verdicts of the own sign-off checks, for the cases in tests/cases

# Run check KEY with make variables and compare its verdict: expect PASS|FAIL KEY PATTERN [VARIABLE=VALUE...]
expect() {
    want=$1
    key=$2
    pattern=$3
    shift 3
    make --no-print-directory -f Makefile "check-$key" CHECK_VERDICTS="$verdicts" "$@" > "$verdicts/$key.make.log" 2>&1
    verdict=$(cat "$verdicts/$key.verdict" 2>/dev/null)
    echo "$case: $key: ${verdict:-no verdict}"
    case "$verdict" in
        "$want "*) ;;
        *) echo "FAIL: $case: $key gave ${verdict:-no verdict}, $want expected"; exit 1 ;;
    esac
    if ! printf '%s\n' "$verdict" | grep -q -- "$pattern"; then
        echo "FAIL: $case: $key did not name '$pattern'"
        exit 1
    fi
}

# Stop on a missing input, which no case can stand in for
need() {
    for file in "$@"; do
        [ -f "$file" ] || { echo "FAIL: $case: missing $file"; exit 1; }
    done
}

verdicts=build/checks/tests/$case
rm -rf "$verdicts"
mkdir -p "$verdicts"
