#!/bin/bash
# usage: scripts/peak_memory.sh RECORD COMMAND...
# Runs the command and appends its wall time and the machine's peak used memory, sampled every 5 s, to RECORD.
set -uo pipefail
record=$1
shift

used() {
    free -b | awk '/^Mem:/ { print $3 }'
}

start=$(date +%s)
peak=$(used)
"$@" &
pid=$!
while kill -0 "$pid" 2> /dev/null; do
    now=$(used)
    [ "$now" -gt "$peak" ] && peak=$now
    sleep 5
done
wait "$pid"
status=$?
awk -v command="$*" -v seconds=$(( $(date +%s) - start )) -v peak="$peak" -v status="$status" \
    'BEGIN { printf "%s\t%d s\t%.1f GB\texit %d\n", command, seconds, peak / 1e9, status }' >> "$record"
exit $status
