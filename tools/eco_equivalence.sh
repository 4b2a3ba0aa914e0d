#!/bin/sh
# Proves the netlist of a metal-only change equal to the synthesized netlist of the changed RTL, with eqcheck.
# Usage: tools/eco_equivalence.sh OUT_DIR GOLDEN_NETLIST CANDIDATE_NETLIST
# Both netlists lose their scan_out ports in the copies under in/, and the pads of those ports are
# tied low at the core side: synthesis ties them low and the layout's chains drive them. The pads
# are boxes, so a constant on the scan_en port stops at its pad: the copies hold the pad's core net
# at 0 instead, and with that nothing else of the chains shows.
# Spare gates and flops, fill, antenna diodes and bond pads carry no function the golden has.
# Only eqcheck's exit 0 passes.
set -eu
out=$1
golden=$2
candidate=$3
platform=$FLOW_HOME/platforms/ihp-sg13g2

mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/eqcheck.json" "$work/eqcheck.log"
mkdir -p "$work/in"

for pair in "golden:$golden" "candidate:$candidate"; do
  python3 - "${pair#*:}" "$work/in/${pair%%:*}.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = text[:header_end]
stripped = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
if stripped == header:
    sys.exit(f"eco_equivalence: {sys.argv[1]} has no scan_out port")
body, count = re.subn(r"\boutput\s+\[3:0\]\s+scan_out\s*;", "wire [3:0] scan_out;", text[header_end:], count=1)
if count != 1:
    sys.exit(f"eco_equivalence: {sys.argv[1]} declares no scan_out output")
body, count = re.subn(r"(sg13g2_IOPadOut\w* pad_scan_out_\d+ \([^;]*?\.c2p\()[^)]*(\))", r"\g<1>1'b0\2", body)
if count != 4:
    sys.exit(f"eco_equivalence: {sys.argv[1]} has {count} scan_out pads, expected 4")
pad = re.search(r"sg13g2_IOPadIn pad_scan_en \([^;]*?\.p2c\(([^)]*)\)", body)
if not pad or not pad.group(1).strip():
    sys.exit(f"eco_equivalence: {sys.argv[1]} has no scan_en pad with a core net")
body = body[:pad.start(1)] + body[pad.end(1):]
tail = body.rindex("endmodule")
body = body[:tail] + f"  assign {pad.group(1).strip()} = 1'b0;\n" + body[tail:]
open(sys.argv[2], "w").write(stripped + body)
PY
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - 'in/golden.v'
  - 'in/candidate.v'
verilog_design1_top: 'timpani'
verilog_design2_top: 'timpani'
liberty_files:
  - '$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib'
  - '$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib'
  - '$platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib'
  - '$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib'
clock: ['clk', 'in_clk', 'spi_sclk']
control_rule: off
mode: replace
golden_x: free
ignored_cells: [sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8, sg13g2_decap_4, sg13g2_decap_8, sg13g2_antennanp, bondpad_70x70]
threads: 4
budget_wall_s: 1800
report_json: 'eqcheck.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
