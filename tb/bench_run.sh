#!/bin/sh
# Runs one bench binary into a log, and prints the verdict, the exit status and the time in tenths of a second
# usage: bench_run.sh BINARY LOG PLUSARGS...

binary=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
start=$(date +%s%N)
timeout 600 "$binary" +verilator+seed+1 "$@" > "$log" 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))

# The verdict is the last line before the simulator's own report, whose lines begin with "- ".
# A crash, a time-out or a missing binary is a FAIL.
verdict=PASS
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
  verdict=FAIL
fi
echo "$verdict $status $tenths"
