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

  read verdict status tenths <<EOF
$(sh "$(dirname "$0")/bench_run.sh" "$binary" "$log" "$@")
EOF

  # A crash, a time-out or a missing binary is a FAIL, and is never taken as the FAIL a fault must give.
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
