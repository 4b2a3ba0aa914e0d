#!/bin/bash
# Scan shift of a stitched netlist in Poppy: scan_sim.sh [--cut] NETLIST WORK
# --cut ties one scan input low in a copy of the netlist, and the shift must then fail.
set -euo pipefail

cut=0
if [ "${1:-}" = "--cut" ]; then
  cut=1
  shift
fi
netlist=$1
work=$2
here=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

if [ ! -s "$netlist" ]; then
  echo "scan_sim: FAIL, no netlist at $netlist"
  exit 1
fi
mkdir -p "$work"

"$here/tools/cell_models.sh" "$work" scan_sim

design=$netlist
if [ $cut = 1 ]; then
  design=$work/cut.v
  sed '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' "$netlist" > "$design"
  if cmp -s "$netlist" "$design"; then
    echo "scan_sim: FAIL, no scan input to cut"
    exit 1
  fi
  echo "scan_sim: one chain cut at $(grep -m1 -B12 ".SCD(1'b0)" "$design" | grep -o 'sg13g2_sdf[a-z_0-9]* [^ ]*' | tail -1)"
fi

flops=$(grep -c '^ *sg13g2_sdf[a-z_0-9]* ' "$design" || true)
cat > "$work/files.f" <<FILES
$work/cells.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$design
$here/tests/scan/scan_shift_tb.sv
FILES

status=0
poppy sim -f "$work/files.f" --top scan_shift_tb -nospecify --threads 4 --build-threads 4 --seed 1 \
  +flops="$flops" > "$work/sim.log" 2>&1 || status=$?
grep -E '^(chain|chains|scan shift|scan_shift_tb)' "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q '^scan shift: PASS' "$work/sim.log"; then
  grep -E '^(ERROR|FATAL|Error)|error:' "$work/sim.log" | head -5 || true
  echo "scan_sim: FAIL (simulator exit $status), log in $work/sim.log"
  exit 1
fi
echo "scan_sim: PASS, $flops scan flops"
