#!/bin/sh
# Runs every run of every list on the LANES builds of the list's RTL folder, one line per run
# usage: bench_lanes.sh DIR THREADS "LANES..." LIST=FOLDER...
#        bench_lanes.sh --folders LIST...
#        bench_lanes.sh --files FOLDER LIST...
#        bench_lanes.sh --run LANES BINARY LOG PERIOD PLUSARGS...

# Each list's RTL lies in one folder, with the top in it
if [ "$1" = "--folders" ] || [ "$1" = "--files" ]; then
  exec python3 - "$@" <<'PYTHON'
import json
import os
import sys

mode = sys.argv[1]
wanted = sys.argv[2] if mode == "--files" else None
lists = sys.argv[3:] if mode == "--files" else sys.argv[2:]
for path in lists:
    design = json.load(open(path))
    folders = {os.path.dirname(name) for name in design["files"]}
    top = f"{design['top']}.sv"
    if len(folders) != 1 or not any(os.path.basename(name) == top for name in design["files"]):
        sys.exit(f"bench-lanes: {path} names its RTL in {len(folders)} folders, or without {top}")
    folder = folders.pop()
    if mode == "--folders":
        print(f"{path}={folder}")
    elif folder == wanted:
        print(*[name for name in design["files"] if os.path.basename(name) != top])
        break
else:
    if mode == "--files":
        sys.exit(f"bench-lanes: no list names {wanted}")
PYTHON
fi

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

  first=$(grep -m 1 '^MISS' "$log" | cut -c 1-120)
  printf 'LANES %-3s %-18s %-58s %s %4d.%d s  %s\n' "$lanes" "$(basename "$(dirname "$log")")" \
    "$(echo "$*" | sed 's/^+//; s/ +/,/g')" $verdict $((tenths / 10)) $((tenths % 10)) "$first"
  [ $verdict = PASS ]
  exit
fi

dir=$1
threads=$2
lanes_list=$3
shift 3

# one line per LANES, list and run: LANES BINARY LOG PERIOD PLUSARGS
python3 - "$dir" "$lanes_list" "$@" > "$dir/runs.txt" <<'PYTHON' || exit 1
import json
import os
import sys

folder = sys.argv[1]
for lanes in sys.argv[2].split():
    for pair in sys.argv[3:]:
        path, rtl = pair.split("=")
        design = json.load(open(path))
        period = design["clocks"][0]["period_ns"]
        key = rtl[len("build/"):] if rtl.startswith("build/") else rtl
        name = os.path.splitext(os.path.basename(path))[0]
        for plusargs in design["bench"]["plusargs"]:
            run = plusargs.lstrip("+").replace(" +", ",")
            print(lanes, f"{folder}/{key}/{lanes}/obj/bench", f"{folder}/{key}/{lanes}/{name}/{run}.log", period,
                  plusargs)
PYTHON

runs=$(wc -l < "$dir/runs.txt")
xargs -P "$threads" -L 1 sh "$0" --run < "$dir/runs.txt" | tee "$dir/results.txt"
failed=$(grep -vc ' PASS ' "$dir/results.txt")
passed=$(grep -c ' PASS ' "$dir/results.txt")
echo "bench-lanes: $passed of $runs runs passed at LANES = $lanes_list"
[ "$passed" -eq "$runs" ] && [ "$failed" -eq 0 ]
