#!/usr/bin/env python3
"""Worst setup and hold path of every mode and corner, and the worst clock gate enables, from a sign-off run."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
GATE_CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")

# Report lines kept from a path: its ends, the clock edges, clock sinks, gates and test muxes, the
# launch pin, hold cells, pads and ports, the endpoint pin and the terms of the required time
KEEP = [
    r"^(Startpoint|Endpoint|Path Group):",
    r"^\s+\(",
    r"clock \S+ \((rise|fall) edge\)",
    r"/(CLK|A_CLK|GCLK) \(",
    r"_clk_mux",
    r"\(sg13g2_dlygate",
    r"/(Q|Q_N) \(",
    r"IOPad|\((in|out)\)$",
    r"/(D|SCD|RESET_B|A_DIN\[\d+\]) \(",
    r"clock uncertainty|reconvergence pessimism|library (setup|hold|recovery|removal) time",
    r"output external delay|input external delay",
    r"slack \(",
]


def fail(message):
    raise SystemExit(f"path_excerpts: {message}")


def paths_of(report):
    """Paths of one report as (slack, first line, lines)."""
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text.strip()):
        lines = block.splitlines()
        if not lines or not lines[0].startswith("Startpoint: "):
            fail(f"unread block in {report}: {lines[:1]}")
        slacks = [line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)]
        if len(slacks) != 1:
            fail(f"no single slack line in the path at {lines[0]!r} of {report}")
        found.append((float(slacks[0].split()[0]), text[:text.index(block)].count("\n") + 1, lines))
    if not found:
        fail(f"no paths in {report}")
    return found


def trimmed(lines):
    kept = []
    arrivals = 0
    for line in lines:
        if "data arrival time" in line:
            arrivals += 1
            if arrivals == 1:
                kept.append(line.rstrip())
            continue
        if re.search(r"[v^] clk \(in\)|pad_clk/p2c", line):
            continue
        if any(re.search(pattern, line) for pattern in KEEP):
            kept.append(line.rstrip())
    return kept


def gate_rows(table):
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        words = line.split("\t")
        if len(words) != 7:
            fail(f"unread line {number} of {table}: {line!r}")
        if words[5].endswith("/GATE"):
            rows.append(words)
    if not rows:
        fail(f"no clock gate enable in {table}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="output folder of the sign-off run")
    parser.add_argument("--run", required=True, help="run name for the title")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--def", dest="def_file", default="build/b0/route/timpani.def",
                        help="routed DEF as named in report.json's inputs")
    arguments = parser.parse_args()
    timing = arguments.folder / "timing"

    report = json.loads((arguments.folder / "report.json").read_text())
    digest = report.get("inputs", {}).get(arguments.def_file)
    if not digest:
        fail(f"report.json names no input {arguments.def_file}")

    out = [
        f"Worst timing paths of run {arguments.run}: {report['name']} at {arguments.commit}, routed DEF "
        f"sha256 {digest[:8]}, sign-off {report['version']}.",
        f"Written by scripts/path_excerpts.py from the run's timing reports (timing/<mode>/<corner>/). Each path keeps",
        "its ends, clock edges, clock sink and gate pins, pads and the terms of the required time; the",
        "clock tree buffers and the logic between are left out.",
    ]

    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                report_file = timing / mode / corner / f"{kind}.rpt"
                if not report_file.is_file():
                    fail(f"missing {report_file}")
                if mode == "capture" and report_file.read_bytes() == (timing / "shift" / corner / f"{kind}.rpt").read_bytes():
                    out += ["", f"== capture, {corner}, {kind}: the report is byte-equal to shift's"]
                    continue
                slack, line, lines = min(paths_of(report_file), key=lambda path: path[0])
                out += ["", f"== {mode}, {corner}, worst {kind}: {slack:.4f} ns",
                        f"   timing/{mode}/{corner}/{kind}.rpt, path at line {line}"]
                out += trimmed(lines)

    out += ["", "== Clock gate enables, the GATE pins of every sg13g2_slgcp_1",
            "   No path report ends at a gate, so these are slack rows of timing/<mode>/<corner>/sta.tsv:",
            "   side, check, top-level port, slack (ns), endpoint, startpoint"]
    for mode in MODES:
        for corner in GATE_CORNERS:
            rows = gate_rows(timing / mode / corner / "sta.tsv")
            out.append(f"   {mode}, {corner}: {len(rows) // 2} gates")
            for side in ("max", "min"):
                ordered = sorted((row for row in rows if row[1] == side), key=lambda row: float(row[4]))
                if not ordered:
                    fail(f"no {side} rows at the gates of {mode}/{corner}")
                out.append("   " + "  ".join(ordered[0][1:]))
                outside = [row for row in ordered if not row[5].startswith("u_spi_regs.")]
                if outside and outside[0] is not ordered[0]:
                    out.append("   " + "  ".join(outside[0][1:]) + "  (worst outside the register file)")

    sys.stdout.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
