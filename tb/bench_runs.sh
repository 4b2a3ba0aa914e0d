#!/bin/sh
# Runs a list of bench runs, four at a time, each against the verdict it must give
# usage: bench_runs.sh LIST THREADS
#        bench_runs.sh --run EXPECT LABEL BINARY LOG PLUSARGS...
# A line of LIST is: EXPECT LABEL BINARY LOG PLUSARGS..., with EXPECT PASS or FAIL.

if [ "$1" = "--run" ]; then
  expect=$2
  label=$3
  binary=$4
  log=$5
  shift 5

  mkdir -p "$(dirname "$log")"
  start=$(date +%s%N)
  timeout 600 "$binary" +verilator+seed+1 "$@" > "$log" 2>&1
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))

  # The verdict is the last line before the simulator's own report, whose lines begin with "- ".
  # A crash, a time-out or a missing binary is a FAIL, and is never taken as the FAIL a fault must give.
  verdict=PASS
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=FAIL
  fi
  result=ok
  if [ $verdict != "$expect" ]; then
    result=WRONG
  elif [ $verdict = FAIL ] && ! grep -q '^BENCH FAIL' "$log"; then
    result=WRONG
    verdict="FAIL (exit $status, no BENCH FAIL)"
  fi

  first=$(grep -m 1 '^MISS' "$log" | cut -c 1-150)
  printf '%-5s %-12s %-62s %-4s %4d.%d s  %s\n' "$result" "$label" "$(echo "$*" | sed 's/^+//; s/ +/,/g')" "$verdict" \
    $((tenths / 10)) $((tenths % 10)) "$first"
  [ $result = ok ]
  exit
fi

list=$1
threads=$2
results=${list%.txt}.results

runs=$(wc -l < "$list")
xargs -P "$threads" -L 1 sh "$0" --run < "$list" | tee "$results"
right=$(grep -c '^ok ' "$results")
echo "$right of $runs runs gave the verdict they must give"
[ "$right" -eq "$runs" ]
