#!/bin/sh
# Proves the netlist of a metal-only change equal to the changed RTL, with tools/equivalence.sh.
# Usage: tools/eco_equivalence.sh OUT_DIR NETLIST STAGES_DIR LANES RTL_FILES...
# The layout's netlist loses its scan_out ports in a copy, and the pads of those ports are tied low at
# the core side, as the RTL ties them. The pads are boxes, so a constant on the scan_en port stops at
# its pad: the copy holds the pad's core net at 0 instead, and with that nothing else of the chains
# shows. The reference's pad is held the same way, for the clock gates' test enable of B0 and later. Fill, antenna diodes and bond pads carry no logic; spare gates and flops are unread.
set -eu
out=$1
netlist=$2
shift 2

mkdir -p "$out"
python3 - "$netlist" "$out/layout.v" <<'PY'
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

exec "$(dirname "$0")/equivalence.sh" --remove-port scan_out --tie-pad pad_scan_en \
  --ignore sg13g2_fill_1 --ignore sg13g2_fill_2 --ignore sg13g2_fill_4 --ignore sg13g2_fill_8 \
  --ignore sg13g2_decap_4 --ignore sg13g2_decap_8 --ignore sg13g2_antennanp --ignore bondpad_70x70 \
  "$out" "$out/layout.v" "$@"
