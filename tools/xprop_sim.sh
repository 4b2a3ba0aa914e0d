#!/bin/bash
# Four-state run of a netlist in Poppy: xprop_sim.sh [--bench NAME] [--cut-reset INSTANCE] NETLIST WORK
# --bench picks tests/xprop/NAME.sv (reset_xprop_tb unless given). --cut-reset ties the named flop's
# RESET_B high in a copy of the netlist, and the run must then fail.
set -euo pipefail

bench=reset_xprop_tb
cut=
while [ "${1:-}" = "--bench" ] || [ "${1:-}" = "--cut-reset" ]; do
  case $1 in
    --bench) bench=$2 ;;
    --cut-reset) cut=$2 ;;
  esac
  shift 2
done
netlist=$1
work=$2
here=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

if [ ! -s "$here/tests/xprop/$bench.sv" ]; then
  echo "xprop_sim: FAIL, no bench tests/xprop/$bench.sv"
  exit 1
fi
if [ ! -s "$netlist" ]; then
  echo "xprop_sim: FAIL, no netlist at $netlist"
  exit 1
fi
mkdir -p "$work"

"$here/tools/cell_models.sh" "$work" xprop_sim

design=$netlist
if [ -n "$cut" ]; then
  design=$work/cut.v
  awk -v name="$cut" '
    index($0, name) && /^ *sg13g2_/ { inside = 1 }
    inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0; found = 1 }
    { print }
    END { exit !found }' "$netlist" > "$design" || { echo "xprop_sim: FAIL, no flop $cut with a reset"; exit 1; }
  echo "xprop_sim: reset of $cut cut in a copy of the netlist"
fi

cat > "$work/files.f" <<FILES
$work/cells.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
+incdir+$here/tests/xprop
$design
$here/tests/xprop/$bench.sv
FILES

status=0
poppy sim -f "$work/files.f" --top "$bench" -nospecify --threads 4 --build-threads 4 --seed 1 \
  > "$work/sim.log" 2>&1 || status=$?
grep -E '^(out_|spi_|scan_out|output words|frame 0|[a-z]+ x-propagation)' "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q -E '^[a-z]+ x-propagation: PASS' "$work/sim.log"; then
  grep -E '^(ERROR|FATAL|Error)|error:' "$work/sim.log" | head -5 || true
  echo "xprop_sim: FAIL (simulator exit $status), log in $work/sim.log"
  exit 1
fi
echo "xprop_sim: PASS"
