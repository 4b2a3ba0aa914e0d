#!/usr/bin/env python3
"""Setup and hold slack of the flow's route stage against sign-off's on the same layout, as runs/correlation.rst."""

import argparse
import hashlib
import json
import re
import sys
import textwrap
from pathlib import Path

TOLERANCE_PS = 20


def flow_scenes(path):
    """Scene name to (setup, hold, setup endpoint, hold endpoint) from the route stage's scenes.rpt."""
    scenes = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("scene"):
        raise SystemExit(f"correlation: {path} has no scene table")
    for line in lines[1:]:
        words = line.split()
        if len(words) == 5:
            words += ["", ""]
        if len(words) != 7:
            raise SystemExit(f"correlation: unread line in {path}: {line!r}")
        scene, setup, _, hold, _, setup_end, hold_end = words
        scenes[scene] = (float(setup), float(hold), setup_end, hold_end)
    return scenes


def signoff_paths(path):
    """(slack, endpoint pin) of every path in a sign-off timing report."""
    paths = []
    pin = last = None
    for line in path.read_text().splitlines():
        point = re.search(r"\s[\^v] (\S+)", line)
        if point:
            last = point.group(1)
        if line.strip().endswith("data arrival time") and pin is None:
            pin = last
        match = re.match(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            paths.append((float(match.group(1)), pin or "?"))
            pin = None
    return paths


def signoff_figures(out):
    report = json.loads((out / "report.json").read_text())
    figures = report.get("figures", {})
    slacks = {}
    for key, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_((slow|typ|fast)_\w+?)_ns", key)
        if match:
            check, mode, corner_name, corner = match.group(1), match.group(2), match.group(3), match.group(4)
            slacks[(mode, corner, check)] = (value, corner_name)
    if not slacks:
        raise SystemExit(f"correlation: no slack figures by mode and corner in {out / 'report.json'}")
    return report, slacks


def worst_signoff_path(out, mode, corner_name, check, figure):
    """Endpoint of the reported path whose slack is the figure."""
    path = out / "timing" / mode / corner_name / f"{check}.rpt"
    if not path.is_file():
        return "(no report)"
    paths = signoff_paths(path)
    if not paths:
        return "(no paths)"
    slack, pin = min(paths, key=lambda entry: abs(entry[0] - figure))
    if abs(slack - figure) > 0.0015:
        return "(not in the report)"
    return pin


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="scenes.rpt of the route stage")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the routed DEF of that stage")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder")
    parser.add_argument("--before", type=Path, help="scenes.rpt of an earlier flow on the same DEF, for comparison")
    parser.add_argument("--before-commit", help="the commit whose route stage wrote the --before report")
    parser.add_argument("--before-def", type=Path, help="the routed DEF of that earlier route stage")
    parser.add_argument("--note", action="append", default=[], metavar="MODE/CORNER/CHECK=TEXT",
                        help="cause of a gap over the tolerance, printed under the tables")
    parser.add_argument("--cause", action="append", default=[], metavar="TEXT",
                        help="a paragraph on what moved the flow's figures since the earlier run")
    parser.add_argument("--causes", type=Path, help="a text file of causes, one paragraph each, as --cause")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    if arguments.causes:
        arguments.cause += [paragraph.replace("\n", " ").strip()
                            for paragraph in arguments.causes.read_text().split("\n\n") if paragraph.strip()]

    # Same layout on both sides
    report, slacks = signoff_figures(arguments.signoff)
    digest = hashlib.sha256(arguments.def_file.read_bytes()).hexdigest()
    signed = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if signed != [digest]:
        raise SystemExit(f"correlation: sign-off timed another DEF than {arguments.def_file}")
    scenes = flow_scenes(arguments.flow)
    before = flow_scenes(arguments.before) if arguments.before else None
    if before is not None and not (arguments.before_commit and arguments.before_def):
        raise SystemExit("correlation: --before needs --before-commit and --before-def, the commit and DEF of that flow")
    if before is not None and hashlib.sha256(arguments.before_def.read_bytes()).hexdigest() != digest:
        raise SystemExit(f"correlation: the earlier flow routed another DEF than {arguments.def_file}")
    before_column = f"Flow at {arguments.before_commit} (ns)"
    notes = {}
    for note in arguments.note:
        key, _, text = note.partition("=")
        notes[key] = text

    modes = sorted({mode for mode, _, _ in slacks}, key=["func", "shift", "capture"].index)
    corners = [corner for corner in ("slow", "typ", "fast") if any(key[1] == corner for key in slacks)]
    rows = {"setup": [], "hold": []}
    gaps = []
    for check, column in (("setup", 0), ("hold", 1)):
        rows[check].append(["Mode", "Corner"] + ([before_column] if before else []) +
                           ["Flow (ns)", "Sign-off (ns)", "Gap (ps)", "Flow's worst endpoint", "Sign-off's worst endpoint"])
        for mode in modes:
            for corner in corners:
                if (mode, corner, check) not in slacks:
                    raise SystemExit(f"correlation: sign-off has no {check} slack for {mode} at {corner}")
                figure, corner_name = slacks[(mode, corner, check)]
                signoff_end = f"``{worst_signoff_path(arguments.signoff, mode, corner_name, check, figure)}``"
                scene = scenes.get(f"{mode}_{corner}")
                earlier = []
                if before is not None:
                    old_scene = before.get(f"{mode}_{corner}")
                    earlier = [f"{old_scene[column]:.3f}" if old_scene else "not timed"]
                if scene is None:
                    rows[check].append([mode, corner] + earlier + ["not timed", f"{figure:.3f}", "", "", signoff_end])
                    continue
                flow_value = scene[column]
                gap = round((flow_value - figure) * 1000)
                rows[check].append([mode, corner] + earlier + [f"{flow_value:.3f}", f"{figure:.3f}", f"{gap:+d}",
                                    f"``{scene[2 + column]}``", signoff_end])
                if abs(gap) > TOLERANCE_PS:
                    gaps.append((f"{mode}/{corner}/{check}", gap))
    unused = set(notes) - {key for key, _ in gaps}
    if unused:
        raise SystemExit(f"correlation: notes for gaps within {TOLERANCE_PS} ps: {sorted(unused)}")

    lines = [
        ".. Generated by scripts/correlation.py; do not edit.",
        f".. Flow: {arguments.flow} (route stage). Sign-off: {arguments.signoff / 'report.json'} (its slack figures).",
        f".. Routed DEF {arguments.def_file}, sha256 {digest[:16]}."
        + (f" Earlier flow: {arguments.before}, route stage of commit {arguments.before_commit}."
           if arguments.before else ""),
        "",
        "Flow against sign-off timing",
        "============================",
        "",
        "The route stage times every mode at the slow and fast corners on its own extraction, and sign-off",
        "times the same routed DEF afresh. A gap is the flow's slack less sign-off's, so a positive gap means",
        f"the flow reads the design faster. Gaps up to {TOLERANCE_PS} ps count as agreement. The flow does not",
        "time the typical corner.",
        "",
    ]
    if before is not None:
        lines += textwrap.wrap(
            f"The column of commit {arguments.before_commit} is the route stage of the flow at that commit, on the same "
            "routed DEF, before the flow extracted as sign-off does. A checkout of that commit rebuilds it with make "
            "route, and its routed DEF has the digest above.", 100, break_on_hyphens=False)
        lines.append("")
    lines += table("Setup slack", rows["setup"])
    lines += table("Hold slack", rows["hold"])
    lines += ["Gaps over the tolerance", "-----------------------", ""]
    if not gaps:
        lines += [f"None: every scene that both time agrees within {TOLERANCE_PS} ps.", ""]
    for key, gap in gaps:
        text = notes.get(key, "cause not yet read")
        lines += textwrap.wrap(f"* {key.replace('/', ' ')}, {gap:+d} ps: {text}", 100, subsequent_indent="  ",
                               break_on_hyphens=False)
    if gaps:
        lines.append("")
    if arguments.cause:
        lines += ["What moved the flow's figures", "-----------------------------", ""]
        for paragraph in arguments.cause:
            lines += textwrap.wrap(paragraph, 100, break_on_hyphens=False) + [""]
    arguments.output.write_text("\n".join(lines))
    print(f"correlation: {len(gaps)} gaps over {TOLERANCE_PS} ps, {sum(1 for key, _ in gaps if key not in notes)} "
          f"without a cause, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
