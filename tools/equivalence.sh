#!/bin/sh
# Proves a netlist equal to the RTL with eqcheck.
# Usage: tools/equivalence.sh [--remove-port PORT]... [--ignore CELL]... OUT_DIR NETLIST STAGES_DIR LANES RTL_FILES...
# --remove-port takes an output off the reference that the netlist no longer has, --ignore names
# cells of a layout netlist (fill, antenna diodes) that carry no logic, and --tie-pad holds the core
# side of an input pad at 0 in the reference, as a layout netlist's copy holds it. eqcheck refuses paths through
# symbolic links and inputs in its working folder, so it runs in the real folder of OUT_DIR with its
# inputs copied into in/ below it. Only its exit 0 passes.
set -eu
remove_ports=""
ignored=""
tied_pads=""
while [ $# -gt 0 ]; do
  case $1 in
    --remove-port) remove_ports="$remove_ports --remove-port $2"; shift 2 ;;
    --ignore) ignored="${ignored:+$ignored, }$2"; shift 2 ;;
    --tie-pad) tied_pads="$tied_pads $2"; shift 2 ;;
    *) break ;;
  esac
done
out=$1
netlist=$2
stages=$3
lanes=$4
shift 4
platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries="sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
  RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C"

mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/eqcheck.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Reference: the RTL as word-level cells, pads and memories as boxes, unread pads kept as synthesis keeps them
# shellcheck disable=SC2086
gatesyn ref --top timpani -G "LANES=$lanes" --all-boxes $remove_ports \
  $(for library in $libraries; do printf -- '--lib %s ' "$platform/lib/$library.lib"; done) \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# The pads are boxes, so a constant on a port stops at its pad: a tied pad's core net is driven by 0
for pad in $tied_pads; do
  python3 - "$work/in/ref.v" "$pad" <<'PY'
import re
import sys

path, pad = sys.argv[1:3]
text = open(path).read()
match = re.search(rf"sg13g2_IOPadIn {re.escape(pad)} \((?:[^;]*?)\.p2c\(([^)]*)\)", text)
if not match:
    sys.exit(f"equivalence: the reference has no pad {pad}")
if not match.group(1).strip():
    print(f"equivalence: nothing reads the core side of {pad} in the reference")
    sys.exit(0)
text = text[:match.start(1)] + text[match.end(1):]
tail = text.index("endmodule", match.start())
text = text[:tail] + f"  assign {match.group(1).strip()} = 1'b0;\n" + text[tail:]
open(path, "w").write(text)
PY
done

# Job: every clock listed, scan shift off, and no pulse rule across the three clocks
# Registers are free (mode replace): register by register, the unread and constant bits that
# synthesis drops leave their RTL twins without a partner.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'timpani'"
  echo "verilog_design2_top: 'timpani'"
  echo "liberty_files:"
  for library in $libraries; do
    echo "  - '$platform/lib/$library.lib'"
  done
  echo "clock: ['clk', 'in_clk', 'spi_sclk']"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  if [ -n "$ignored" ]; then
    echo "ignored_cells: [$ignored]"
  fi
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: 'eqcheck.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
