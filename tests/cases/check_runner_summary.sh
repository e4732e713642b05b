#!/bin/sh
# Check runner and summary against crashed, silent, failing and pending checks

cd "$(dirname "$0")/../.." || exit 1
case=check_runner_summary
verdicts=build/checks/tests/$case
rm -rf "$verdicts"
mkdir -p "$verdicts"

# Judge one command by the runner: verdict KEY WORD COMMAND...
verdict() {
    key=$1
    want=$2
    shift 2
    scripts/checks/run_check.sh "$verdicts" "$key" "$@"
    case "$(cat "$verdicts/$key.verdict")" in
        "$want "*) ;;
        *) echo "FAIL: $case: $key is not $want"; exit 1 ;;
    esac
}
verdict good PASS sh -c 'echo "PASS: good: figure"'
verdict crashed FAIL sh -c 'echo "PASS: crashed: figure"; exit 3'
verdict silent FAIL sh -c 'echo "all done"'
verdict mixed FAIL sh -c 'echo "PASS: first"; echo "FAIL: second"'

# Judge the summary with and without pending rows
summary() {
    python3 scripts/checks/summary.py --verdicts "$verdicts" --keys "$@" --pending "$verdicts/pending"
}
printf 'silent   no verdict yet\nother:check   a sign-off row\n' > "$verdicts/pending"
summary good silent || { echo "FAIL: $case: a pending failure failed the summary"; exit 1; }
if summary good crashed; then echo "FAIL: $case: the summary passed a crashed check"; exit 1; fi
if summary good silent missing; then echo "FAIL: $case: the summary passed a check that did not run"; exit 1; fi
printf 'good   stale row\n' > "$verdicts/pending"
if summary good; then echo "FAIL: $case: the summary kept a pending row under a passing check"; exit 1; fi
echo "PASS: $case"
