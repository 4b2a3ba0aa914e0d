#!/bin/sh
# Runs every bench run of design.json on each LANES build, one line per run
# usage: bench_lanes.sh DIR THREADS LANES...
#        bench_lanes.sh --run LANES BINARY LOG PERIOD PLUSARGS...

if [ "$1" = "--run" ]; then
  lanes=$2
  binary=$3
  log=$4
  period=$5
  shift 5

  read verdict status tenths <<EOF
$(sh "$(dirname "$0")/bench_run.sh" "$binary" "$log" "$@" "+period_ns=$period")
EOF

  # A run must also show the LANES it was built with, wherever it prints CONFIG.
  if grep -E '^LANES [0-9]+, P' "$log" | grep -qv "^LANES $lanes, P"; then
    verdict=FAIL
  fi

  printf 'LANES %-3s %-22s %s %4d.%d s\n' "$lanes" "$(echo "$*" | sed 's/^+//; s/ +/,/g')" $verdict \
    $((tenths / 10)) $((tenths % 10))
  [ $verdict = PASS ]
  exit
fi

dir=$1
threads=$2
shift 2

# one line per LANES and run: LANES BINARY LOG PERIOD PLUSARGS
python3 - "$dir" "$@" > "$dir/runs.txt" <<'PYTHON' || exit 1
import json
import sys

design = json.load(open("design.json"))
period = design["clocks"][0]["period_ns"]
folder = sys.argv[1]
for lanes in sys.argv[2:]:
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.lstrip("+").replace(" +", ",")
        print(lanes, f"{folder}/{lanes}/obj/bench", f"{folder}/{lanes}/{name}.log", period, plusargs)
PYTHON

runs=$(wc -l < "$dir/runs.txt")
xargs -P "$threads" -L 1 sh "$0" --run < "$dir/runs.txt" | tee "$dir/results.txt"
failed=$(grep -vc ' PASS ' "$dir/results.txt")
passed=$(grep -c ' PASS ' "$dir/results.txt")
echo "bench-lanes: $passed of $runs runs passed at LANES = $*"
[ "$passed" -eq "$runs" ] && [ "$failed" -eq 0 ]
