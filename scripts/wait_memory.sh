#!/bin/bash
# Memory gate for large runs that make starts side by side
#
#   wait_memory.sh STAMP FREE_GB GAP_MIN SETTLE_MIN [LIMIT_MIN]
#
# Holding a lock on STAMP, so that callers pass one at a time, it waits until GAP_MIN minutes have passed since
# the last caller passed (the time of STAMP) and the machine's available memory (MemAvailable) has then stayed at
# or above FREE_GB gigabytes for SETTLE_MIN minutes. It then touches STAMP and exits 0. It fails (exit 1) after
# LIMIT_MIN minutes (default 480), and on arguments or a /proc/meminfo that it cannot read.
set -u

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    echo "wait_memory: FAIL, usage: wait_memory.sh STAMP FREE_GB GAP_MIN SETTLE_MIN [LIMIT_MIN]"
    exit 1
fi
stamp=$1 free_gb=$2 gap=$3 settle=$4 limit=${5:-480}
for value in "$free_gb" "$gap" "$settle" "$limit"; do
    case $value in
        '' | *[!0-9]*) echo "wait_memory: FAIL, not a whole number: '$value'"; exit 1 ;;
    esac
done

mkdir -p "$(dirname "$stamp")" || exit 1
exec 9>>"$stamp" || { echo "wait_memory: FAIL, cannot open $stamp"; exit 1; }
flock 9 || { echo "wait_memory: FAIL, cannot lock $stamp"; exit 1; }

start=$(date +%s)
# An empty stamp has never been passed
if [ -s "$stamp" ]; then last=$(stat -c %Y "$stamp"); else last=0; fi
since=
while :; do
    now=$(date +%s)
    avail_kb=$(awk '/^MemAvailable:/ { print $2 }' /proc/meminfo)
    case $avail_kb in
        '' | *[!0-9]*) echo "wait_memory: FAIL, no MemAvailable line in /proc/meminfo"; exit 1 ;;
    esac
    avail_gb=$((avail_kb / 1048576))
    if [ $((now - last)) -ge $((gap * 60)) ] && [ "$avail_gb" -ge "$free_gb" ]; then
        since=${since:-$now}
        if [ $((now - since)) -ge $((settle * 60)) ]; then
            break
        fi
    else
        since=
    fi
    if [ $((now - start)) -ge $((limit * 60)) ]; then
        echo "wait_memory: FAIL, $avail_gb GB available after $limit min, last pass $(((now - last) / 60)) min ago" \
            "(at least $free_gb GB for $settle min, $gap min after the last pass, wanted)"
        exit 1
    fi
    sleep 20
done
echo "passed $(date +%s)" > "$stamp"
echo "wait_memory: $avail_gb GB available for $settle min, passed after $(((now - start) / 60)) min"
