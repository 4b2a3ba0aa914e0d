#!/usr/bin/env python3
"""Spare cell map of a timpani base layout (A0 or B0) and of the spares that later steppings took: table, summary and picture."""

import argparse
import csv
import hashlib
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares  # noqa: E402
from check_spares import (FLOPS_IN_REACH, GATES_IN_REACH, HALO_UM, KEEPOUT_SHARE, PHYSICAL, REACH_UM,  # noqa: E402
                          SPARE_FLOP, TIES)

GENERATOR = "scripts/spare_map.py"
CHANGES_BY_STEPPING = {"A1": ["blend_index", "saturation_flag"],
                       "A2": ["blend_index", "saturation_flag", "padding_stretch", "exact_period"],
                       "B0": [],
                       "B1": ["temporal_bypass", "frame_done", "scan_enable"]}
CHANGES = CHANGES_BY_STEPPING["A1"]
STEPPING = "A1"
BASE = "A0"
# A base stepping carries its changes in its own RTL, so its DEF stands alone and no spare is taken
BASE_STEPPINGS = {"B0"}
BASE_OF = {"A1": "A0", "A2": "A0", "B0": "B0", "B1": "B0"}
# Steppings whose map also gives every cell's reach after the change; the A1 and A2 maps keep their form
REACH_STEPPINGS = {"B1"}
LISTING_COLUMNS = ["change", "signal", "instance", "master"]
CHANGE_STEPPINGS = {"blend_index": "A1", "saturation_flag": "A1", "padding_stretch": "A2", "exact_period": "A2",
                    "temporal_bypass": "B1", "frame_done": "B1", "scan_enable": "B1"}
CHANGE_TITLES = {"blend_index": "blend index", "saturation_flag": "saturation flag",
                 "padding_stretch": "padding stretch", "exact_period": "exact period",
                 "temporal_bypass": "temporal bypass", "frame_done": "frame done",
                 "scan_enable": "scan enable hold"}
LISTED_CELLS = 40
UNIT = re.compile(r"^(u_[^.]*)(\.u_[^.]*)*(?=\.)")
CLUSTER = re.compile(r"^spare_(\d+|index|extra_\d+)_")
SUMMARY_FIGURES = [("spare_instances", "spare gates and flops"), ("spare_share_pct", "share of instances (%)"),
                   ("spare_gates_in_reach_min", "fewest spare gates within 100 um of a cell"),
                   ("index_stage_mux2", "spare mux2 within 100 um of the blend index stage"),
                   ("spare_grid_worst_um", "largest distance from the rows to a cluster (um)")]
REPORT_LINE = re.compile(r"^(FIGURE (\S+) (.+)|(PASS|FAIL) (spares/\S+): (.*)|spares: (PASS|FAIL))$")

# Picture: layer number, frame and fill colour and stipple (0 solid, 1 hollow, 5 hatched) of each group
PICTURE_WIDTH = 1000
FONT_PIXELS = 7
MARGIN_UM = 20.0
LAYERS = {
    "core": (1, 0x404040, 0xffffff, 1),
    "halo": (3, 0x9fb3d1, 0xffffff, 1),
    "sram": (2, 0x4a6fa5, 0xdde6f2, 0),
    "keepout": (4, 0xc03030, 0xc03030, 5),
    "gate": (10, 0x2e8b57, 0x2e8b57, 0),
    "flop": (11, 0x1c3fc0, 0x1c3fc0, 0),
    "blend_index": (20, 0x900000, 0xe00000, 0),
    "saturation_flag": (21, 0x8a4b00, 0xff9900, 0),
    "padding_stretch": (22, 0x5a0080, 0xb000ff, 0),
    "exact_period": (23, 0x006060, 0x00c0c0, 0),
    "legend": (30, 0x202020, 0x202020, 0),
    "temporal_bypass": (24, 0x900000, 0xe00000, 0),
    "frame_done": (25, 0x8a4b00, 0xff9900, 0),
    "scan_enable": (28, 0x5a0080, 0xb000ff, 0),
    "reach_fewest": (26, 0xd000d0, 0xffffff, 1),
    "reach_short": (27, 0x000000, 0x000000, 0),
}
SPARE_MARK_UM = 6.0
USED_MARK_UM = 22.0


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def cluster_of(name):
    found = CLUSTER.match(name)
    return found.group(1) if found else ""


def spares_of(design):
    """Spare gates and flops, without their ties, in cluster order."""
    names = [name for name in check_spares.spare_cells(design) if design.master(name) not in TIES]

    def order(name):
        cluster = cluster_of(name)
        number = cluster.rpartition("_")[2]
        return (cluster == "index", cluster.startswith("extra_"), int(number) if number.isdigit() else 0, name)
    return sorted(names, key=order)


def metal_only(a0, a1):
    """Differences in the cells of the two layouts: a metal-only change adds, moves and resizes none."""
    problems = []
    for name in sorted(set(a0.components) | set(a1.components)):
        before, after = a0.components.get(name), a1.components.get(name)
        if before is None or after is None:
            problems.append(f"{name} is only in the {STEPPING if before is None else BASE} DEF")
            continue
        keys = ("master", "placed", "x", "y", "orient")
        if any(before.get(key) != after.get(key) for key in keys):
            problems.append(f"{name} differs: {before['master']} at ({before['x']}, {before['y']}) in {BASE}, "
                            f"{after['master']} at ({after['x']}, {after['y']}) in {STEPPING}")
    return problems


def used_spares(a0, a1, listing):
    """Spares connected in the later stepping against the change list; each must be free in the base and listed once."""
    problems = []
    connected = {name for name in spares_of(a1) if not check_spares.free_spare(a1, name)}
    for name in sorted(connected - set(listing)):
        problems.append(f"{name} is connected in the {STEPPING} DEF but not listed")
    for name in sorted(set(listing) - connected):
        problems.append(f"{name} is listed but free in the {STEPPING} DEF")
    for name, use in sorted(listing.items()):
        entry = a0.components.get(name)
        if entry is None:
            problems.append(f"{name} is no cell of the {BASE} DEF")
            continue
        if not check_spares.free_spare(a0, name):
            problems.append(f"{name} is already connected in the {BASE} DEF")
        if use["change"] not in CHANGES:
            problems.append(f"{name} is listed for an unknown change {use['change']}")
        if use["master"] != entry["master"]:
            problems.append(f"{name} is listed as {use['master']} but is a {entry['master']}")
        if "x_um" in use:
            # The list gives the cell's origin, which a flipped cell has on the far side of its corner
            width, height = a0.lef.masters[entry["master"]]["size"]
            origin_x = entry["x"] + (width if entry["orient"] in ("FN", "S") else 0.0)
            origin_y = entry["y"] + (height if entry["orient"] in ("FS", "S") else 0.0)
            if abs(float(use["x_um"]) - origin_x) > 0.005 or abs(float(use["y_um"]) - origin_y) > 0.005:
                problems.append(f"{name} is listed at ({use['x_um']}, {use['y_um']}) um but has its origin at "
                                f"({origin_x:.2f}, {origin_y:.2f}) um")
    return problems


def read_listing(path):
    """Change, signal and master of each used spare, and its place where the list gives it, from the
    list that the change script writes."""
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    header = lines[0].split("\t") if lines else []
    if any(column not in header for column in LISTING_COLUMNS):
        raise ValueError(f"{path}: header {header} lacks one of {', '.join(LISTING_COLUMNS)}")
    listing = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        entry = dict(zip(header, fields))
        if len(fields) != len(header) or entry["instance"] in listing:
            raise ValueError(f"{path} line {number} is not a new instance with {len(header)} fields: {line!r}")
        listing[entry["instance"]] = entry
    if not listing:
        raise ValueError(f"{path} lists no spare")
    return listing


def read_check(path):
    """Figures, rule results and verdict of a spare check report. An unknown line or a missing verdict
    means the check did not finish, and the report is refused."""
    figures, rules, verdict = {}, {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        found = REPORT_LINE.match(line)
        if not found or verdict is not None:
            raise ValueError(f"{path} line {number} is not a line of a finished spare check: {line!r}")
        if found.group(2):
            figures[found.group(2)] = found.group(3)
        elif found.group(5):
            rules[found.group(5)] = (found.group(4), found.group(6))
        else:
            verdict = found.group(7)
    if verdict is None or not rules:
        raise ValueError(f"{path} has no verdict line, so the check did not finish")
    missing = [key for key, _ in SUMMARY_FIGURES if key not in figures]
    if missing:
        raise ValueError(f"{path} lacks the figures {', '.join(missing)}")
    return {"figures": figures, "rules": rules, "verdict": verdict}


def write_table(path, a0, spares, listing, origin):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by {GENERATOR} from {origin}. Do not edit.\n")
        if STEPPING in BASE_STEPPINGS:
            handle.write("# One row per spare gate and flop (tie cells left out); x_um, y_um is the placed corner "
                         "of the cell.\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["instance", "master", "x_um", "y_um", "cluster"])
            for name in spares:
                entry = a0.components[name]
                writer.writerow([name, entry["master"], f"{entry['x']:.2f}", f"{entry['y']:.2f}", cluster_of(name)])
            return
        prefix = STEPPING.lower()
        handle.write("# One row per spare gate and flop (tie cells left out); x_um, y_um is the placed corner "
                     f"of the cell; {prefix}_change and {prefix}_signal name the {STEPPING} change that took the spare.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "master", "x_um", "y_um", "cluster", f"{prefix}_change", f"{prefix}_signal"])
        for name in spares:
            entry = a0.components[name]
            use = listing.get(name, {})
            writer.writerow([name, entry["master"], f"{entry['x']:.2f}", f"{entry['y']:.2f}", cluster_of(name),
                             use.get("change", ""), use.get("signal", "")])


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def groups_of(design, spares):
    clusters = {cluster_of(name) for name in spares}
    extra = sorted(cluster for cluster in clusters if cluster.startswith("extra_"))
    groups = "the numbered clusters, the index group beside the blend index stage"
    if extra:
        extra_masters = sorted({design.master(name) for name in spares if cluster_of(name) in extra})
        cells = " and ".join(f"``{master}``" for master in extra_masters)
        groups += f" and {len(extra)} extra groups of {cells} cells"
    return clusters, groups


def write_summary(path, a0, spares, listing, checks, origin, picture, reach=None):
    masters = sorted(Counter(a0.master(name) for name in spares).items())
    taken = {change: Counter(a0.master(n) for n, use in listing.items() if use["change"] == change)
             for change in CHANGES}
    clusters, groups = groups_of(a0, spares)
    if BASE == "A0":
        groups = "the numbered clusters and the index group beside the blend index stage"
    title = f"Spare cells of {BASE} and {STEPPING}"
    lines = [f".. Generated by {GENERATOR} from {origin}. Do not edit.", "", title, "=" * len(title), "",
             f"{BASE} carries {len(spares):,} spare gates and flops in {len(clusters)} groups "
             f"({groups}). The {STEPPING} changes take "
             f"{len(listing)} of them and leave every cell in place. Every spare, with its place and the change "
             "that took it, is listed in the table beside this page (``spares.csv``).", ""]
    if picture:
        lines += [f".. image:: {picture}", "   :width: 100%", ""]
    rows = []
    for master, count in masters:
        used = [taken[change][master] for change in CHANGES]
        rows.append([f"``{master}``", str(count)] + [str(value) for value in used] + [str(count - sum(used))])
    total = [len(spares)] + [sum(taken[change].values()) for change in CHANGES]
    rows.append(["total"] + [str(value) for value in total] + [str(total[0] - sum(total[1:]))])
    lines += ["Spares by cell", "--------------", ""]
    lines += rst_table(["Cell", BASE] + [CHANGE_TITLES[change].capitalize() for change in CHANGES] + [f"Left in {STEPPING}"],
                       rows)

    heading = f"Spares taken by {STEPPING}"
    lines += [heading, "-" * len(heading), ""]
    rows = []
    for name, use in sorted(listing.items(), key=lambda item: (CHANGES.index(item[1]["change"]), item[1]["signal"])):
        entry = a0.components[name]
        rows.append([CHANGE_TITLES[use["change"]], f"``{use['signal']}``", f"``{name}``", f"``{entry['master']}``",
                     f"{entry['x']:.1f}, {entry['y']:.1f}"])
    lines += rst_table(["Change", "Signal", "Instance", "Cell", "Place (um)"], rows)

    lines += ["Spare check", "-----------", "",
              "The figures come from the spare check (``scripts/check_spares.py``) on the two layouts above. "
              f"In {STEPPING} a used spare counts as logic, not as a spare, but the cluster, placement and grid rules "
              "still count it where it stands, since no cell moves."
              + (reach["check_note"] if reach else ""), ""]
    rows = [[text] + [checks[step]["figures"][key] for step in ("a0", "a1")] for key, text in SUMMARY_FIGURES]
    rules = sorted(set(checks["a0"]["rules"]) | set(checks["a1"]["rules"]))
    rows += [[f"``{rule}``"] + [checks[step]["rules"].get(rule, ("not run",))[0] for step in ("a0", "a1")]
             for rule in rules]
    rows.append(["verdict", checks["a0"]["verdict"], checks["a1"]["verdict"]])
    lines += rst_table(["Figure or rule", BASE, STEPPING], rows)
    if reach:
        lines += reach_summary(reach)
    Path(path).write_text("\n".join(lines))


def write_base_summary(path, design, spares, check, origin, picture):
    clusters, groups = groups_of(design, spares)
    title = f"Spare cells of {STEPPING}"
    lines = [f".. Generated by {GENERATOR} from {origin}. Do not edit.", "", title, "=" * len(title), "",
             f"{STEPPING} carries {len(spares):,} spare gates and flops in {len(clusters)} groups ({groups}). "
             f"{STEPPING} is a base stepping whose own RTL holds every change so far, so all of its spares are "
             "free. Every spare, with its place, is listed in the table beside this page (``spares.csv``).", ""]
    if picture:
        lines += [f".. image:: {picture}", "   :width: 100%", ""]
    masters = sorted(Counter(design.master(name) for name in spares).items())
    rows = [[f"``{master}``", str(count)] for master, count in masters]
    rows.append(["total", str(len(spares))])
    lines += ["Spares by cell", "--------------", ""]
    lines += rst_table(["Cell", STEPPING], rows)

    lines += ["Spare check", "-----------", "",
              f"The figures and rule results come from the spare check (``scripts/check_spares.py``) on the "
              f"{STEPPING} layout. Its verdict is {check['verdict']}.", ""]
    lines += rst_table(["Figure", STEPPING], [[text, check["figures"][key]] for key, text in SUMMARY_FIGURES])
    lines += rst_table(["Rule", "Result", "Detail"],
                       [[f"``{rule}``", verdict, words] for rule, (verdict, words) in sorted(check["rules"].items())])
    Path(path).write_text("\n".join(lines))


def unit_of(name):
    """Module instances at the head of a cell's name (u_datapath.u_mac_array), or the kind of a top-level cell."""
    found = UNIT.match(name.replace("\\", ""))
    if found:
        return found.group(0)
    if name.startswith("spare_"):
        return "used spare"
    return "clock tree" if name.startswith("clkbuf_") else "top"


def reach_counts(design, used):
    """Free spare gates and flops within the reach of every standard cell, centre to centre, with the
    used spares among the cells, as the spare check counts them."""
    free = [name for name in check_spares.spare_cells(design) if name not in used]
    gates = [design.components[n]["centre"] for n in free
             if design.master(n) not in TIES and design.master(n) != SPARE_FLOP]
    flops = [design.components[n]["centre"] for n in free if design.master(n) == SPARE_FLOP]
    gate_bins = check_spares.binned(gates, REACH_UM)[0]
    flop_bins = check_spares.binned(flops, REACH_UM)[0]
    free_set = set(free)
    counts = {}
    for name, entry in design.components.items():
        if name in free_set or not design.lef.masters[entry["master"]]["class"].startswith("CORE") \
                or PHYSICAL.match(entry["master"]):
            continue
        centre = entry["centre"]
        key = (int(centre[0] // REACH_UM), int(centre[1] // REACH_UM))
        near = [0, 0]
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index, bins in enumerate((gate_bins, flop_bins)):
                    near[index] += sum(1 for p in bins.get((key[0] + dx, key[1] + dy), [])
                                       if check_spares.distance(p, centre) <= REACH_UM)
        counts[name] = tuple(near)
    return counts


def reach_problems(counts, check, wanted_gates, stepping):
    """The map's counts against the spare check's report of the same layout: fewest gates, cells and,
    where the wanted gates are given, the reach rule's verdict must agree, or one of the two counts wrongly."""
    problems = []
    fewest = min(gates for gates, _ in counts.values())
    if str(fewest) != check["figures"]["spare_gates_in_reach_min"]:
        problems.append(f"{stepping}: fewest gates in reach {fewest}, the check says "
                        f"{check['figures']['spare_gates_in_reach_min']}")
    verdict, words = check["rules"].get("spares/reach", ("missing", ""))
    cells = re.search(r"of (\d+) (standard )?cells", words)
    if not cells or int(cells.group(1)) != len(counts):
        problems.append(f"{stepping}: {len(counts)} cells counted, the check's reach rule reads {words!r}")
    if wanted_gates is None:
        return problems
    short = [name for name, (gates, flops) in counts.items() if gates < wanted_gates or flops < FLOPS_IN_REACH]
    if (verdict == "PASS") != (not short):
        problems.append(f"{stepping}: {len(short)} cells short of {wanted_gates} gates or a flop, the check's reach "
                        f"rule is {verdict}")
    return problems


def east_strip(design, spares, listing):
    """Spare gates and flops east of the memories, beside the keep-out square and north of it, taken and left."""
    rows = design.rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    side = KEEPOUT_SHARE * min(core[2] - core[0], core[3] - core[1])
    macros = [entry["box"] for entry in design.components.values()
              if design.lef.masters[entry["master"]]["class"].startswith("BLOCK")]
    edge = max(box[2] for box in macros) if macros else core[2]
    keepout_top = core[1] + side
    strip = {"beside": Counter(), "north": Counter()}
    for name in spares:
        x, y = design.components[name]["centre"]
        if x < edge:
            continue
        kind = "flop" if design.master(name) == SPARE_FLOP else "gate"
        state = listing[name]["change"] if name in listing else "left"
        strip["beside" if y < keepout_top else "north"].update([(kind, "all"), (kind, state)])
    return {"edge": edge, "keepout": (core[2] - side, core[1], core[2], keepout_top), "counts": strip}


def reach_summary(reach):
    before, after = reach["before"], reach["after"]
    lines = [f"Reach after {STEPPING}", "-" * len(f"Reach after {STEPPING}"), "",
             f"For every standard cell the map counts the free spare gates and flops whose centres lie within "
             f"{REACH_UM:.0f} um of its own, in {BASE} and after the {STEPPING} changes, where the used spares count "
             f"as cells. The requirement asks for {GATES_IN_REACH} gates and {FLOPS_IN_REACH} flop. The counts of "
             "every cell are in ``reach.csv`` of the map's build folder (make b1-spare-map), and the marked cells in the picture are those that have the fewest "
             "gates after the change.", ""]
    lost = [before[name][0] - gates for name, (gates, _) in after.items() if name in before and gates < before[name][0]]
    lost_flops = [name for name, (_, flops) in after.items() if name in before and flops < before[name][1]]
    rows = [["standard cells", f"{len(before):,}", f"{len(after):,}"],
            ["fewest spare gates of a cell"] + [str(min(g for g, _ in counts.values())) for counts in (before, after)],
            ["fewest spare flops of a cell"] + [str(min(f for _, f in counts.values())) for counts in (before, after)],
            [f"cells with exactly {GATES_IN_REACH} gates", str(sum(g == GATES_IN_REACH for g, _ in before.values())),
             str(sum(g == GATES_IN_REACH for g, _ in after.values()))],
            [f"cells below {GATES_IN_REACH} gates or without a flop", str(len(short_cells(before))),
             str(len(short_cells(after)))]]
    lines += rst_table(["Figure", BASE, STEPPING], rows)
    lines += [f"The {STEPPING} changes take spare gates from the reach of {len(lost):,} cells, at most "
              f"{max(lost, default=0)} from one cell, and a spare flop from that of {len(lost_flops):,} cells.", ""]

    wanted = GATES_IN_REACH
    bins = [(0, wanted - 1, f"below {wanted}")] + [(n, n, str(n)) for n in range(wanted, wanted + 4)] \
        + [(wanted + 4, wanted + 7, f"{wanted + 4} to {wanted + 7}"), (wanted + 8, wanted + 15,
           f"{wanted + 8} to {wanted + 15}"), (wanted + 16, math.inf, f"{wanted + 16} or more")]
    rows = [[text] + [f"{sum(low <= g <= high for g, _ in counts.values()):,}" for counts in (before, after)]
            for low, high, text in bins]
    lines += rst_table(["Spare gates in reach", f"Cells in {BASE}", f"Cells in {STEPPING}"], rows)
    rows = [[text] + [f"{sum(low <= f <= high for _, f in counts.values()):,}" for counts in (before, after)]
            for low, high, text in [(0, 0, "0"), (1, 1, "1"), (2, 2, "2"), (3, math.inf, "3 or more")]]
    lines += rst_table(["Spare flops in reach", f"Cells in {BASE}", f"Cells in {STEPPING}"], rows)

    short = short_cells(after, reach["places"])
    if short:
        lines += [f"These cells fall below {GATES_IN_REACH} spare gates or to no spare flop after the change "
                  "(place of the cell's centre):", ""]
        rows = [[f"``{name}``", unit_of(name), f"{x:.1f}, {y:.1f}", str(gates), str(flops)]
                for name, (gates, flops), (x, y) in short]
        lines += rst_table(["Cell", "Unit", "Place (um)", "Gates", "Flops"], rows)
    else:
        lines += [f"No cell falls below {GATES_IN_REACH} spare gates or to no spare flop after the change.", ""]
    fewest = min(gates for gates, _ in after.values())
    least = sorted((name, reach["places"][name]) for name, (gates, _) in after.items() if gates == fewest)
    eight = sum(gates == GATES_IN_REACH for gates, _ in after.values())
    text = f"{eight:,} cells are left" if eight else "No cell is left"
    text += f" with exactly {GATES_IN_REACH} spare gates."
    if fewest != GATES_IN_REACH:
        text += f" The fewest, {fewest}, are left to {len(least)} cells."
    if len(least) <= LISTED_CELLS:
        lines += [text + " They are:", ""]
        rows = [[f"``{name}``", unit_of(name), f"{x:.1f}, {y:.1f}", str(after[name][0]), str(after[name][1])]
                for name, (x, y) in least]
        lines += rst_table(["Cell", "Unit", "Place (um)", "Gates", "Flops"], rows)
    else:
        lines += [text + " They lie in these units:", ""]
        rows = []
        for unit, count in sorted(Counter(unit_of(name) for name, _ in least).items()):
            places = [place for name, place in least if unit_of(name) == unit]
            rows.append([unit, str(count), f"{min(p[0] for p in places):.0f} to {max(p[0] for p in places):.0f}",
                         f"{min(p[1] for p in places):.0f} to {max(p[1] for p in places):.0f}"])
        lines += rst_table(["Unit", "Cells", "x (um)", "y (um)"], rows)

    strip = reach["strip"]
    box = strip["keepout"]
    lines += ["East strip", "----------", "",
              f"The east strip is the core east of the memories (x from {strip['edge']:.1f} um), with the keep-out "
              f"square in its south-east corner (x = {box[0]:.1f} to {box[2]:.1f} um, y = {box[1]:.1f} to "
              f"{box[3]:.1f} um). Beside the keep-out means the strip's rows below the keep-out's north edge.", ""]
    rows = []
    for part, text in (("beside", "beside the keep-out"), ("north", "north of the keep-out")):
        counts = strip["counts"][part]
        for kind in ("gate", "flop"):
            rows.append([f"{text}, {kind}s", str(counts[(kind, "all")])]
                        + [str(counts[(kind, change)]) for change in CHANGES] + [str(counts[(kind, "left")])])
    lines += rst_table(["Part", BASE] + [CHANGE_TITLES[change].capitalize() for change in CHANGES]
                       + [f"Left in {STEPPING}"], rows)
    return lines


def short_cells(counts, places=None):
    """Cells below the requirement's gates or without a flop, with their places where given."""
    names = sorted(name for name, (gates, flops) in counts.items() if gates < GATES_IN_REACH or flops < FLOPS_IN_REACH)
    return [(name, counts[name], places[name]) for name in names] if places else names


def write_reach(path, reach, origin):
    before, after, places = reach["before"], reach["after"], reach["places"]
    base, later = BASE.lower(), STEPPING.lower()
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by {GENERATOR} from {origin}. Do not edit.\n")
        handle.write(f"# One row per standard cell of {STEPPING}; x_um, y_um is the centre of the cell; the counts are "
                     f"the free spare gates and flops within {REACH_UM:.0f} um in {BASE} and in {STEPPING}, empty "
                     f"in {BASE} for a spare that {STEPPING} used.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "unit", "x_um", "y_um", f"{base}_gates", f"{base}_flops", f"{later}_gates",
                         f"{later}_flops"])
        for name in sorted(after):
            old = before.get(name, ("", ""))
            writer.writerow([name, unit_of(name), f"{places[name][0]:.2f}", f"{places[name][1]:.2f}", old[0], old[1],
                             after[name][0], after[name][1]])


def taken_spares(design):
    """Spares that carry logic, which a base stepping must not have."""
    return [f"{name} is connected in the {STEPPING} DEF" for name in spares_of(design)
            if not check_spares.free_spare(design, name)]


def legend_text(db, text, x, y):
    shape = db.DText(text, db.DTrans(x, y))
    shape.valign = db.VAlign.VAlignCenter
    return shape


def draw(path, a0, spares, listing, label, reach=None):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layer = {key: layout.layer(number, 0) for key, (number, *_) in LAYERS.items()}
    rows = a0.rows
    core = db.DBox(min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    top.shapes(layer["core"]).insert(core)
    side = KEEPOUT_SHARE * min(core.width(), core.height())
    top.shapes(layer["keepout"]).insert(db.DBox(core.right - side, core.bottom, core.right, core.bottom + side))
    for entry in a0.components.values():
        if a0.lef.masters[entry["master"]]["class"].startswith("BLOCK"):
            box = db.DBox(*entry["box"])
            top.shapes(layer["sram"]).insert(box)
            top.shapes(layer["halo"]).insert(box.enlarged(HALO_UM, HALO_UM) & core)

    # Spares as marks of a fixed size, so that a 5 um cell still shows at 2 um a pixel
    for name in spares:
        x, y = a0.components[name]["centre"]
        if name in listing:
            key, size = listing[name]["change"], USED_MARK_UM
        else:
            key, size = ("flop" if a0.master(name) == SPARE_FLOP else "gate"), SPARE_MARK_UM
        top.shapes(layer[key]).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

    # Cells with the fewest gates after the change
    marked = []
    if reach:
        fewest = min(gates for gates, _ in reach["after"].values())
        groups = {"reach_short": short_cells(reach["after"]),
                  "reach_fewest": sorted(n for n, (gates, _) in reach["after"].items()
                                        if gates == fewest and n not in short_cells(reach["after"]))}
        for key, names in groups.items():
            for name in names:
                x, y = reach["places"][name]
                top.shapes(layer[key]).insert(db.DBox(x - 2, y - 2, x + 2, y + 2))
        if groups["reach_short"]:
            marked.append(("reach_short", f"short cell ({len(groups['reach_short'])})"))
        marked.append(("reach_fewest", f"cell at {fewest} gates ({len(groups['reach_fewest'])})"))

    # Legend under the core
    step = core.height() * 0.035
    legend = [("gate", "spare gate"), ("flop", "spare flop")]
    if listing:
        legend += [(change, f"{CHANGE_STEPPINGS[change]} {CHANGE_TITLES[change]}") for change in CHANGES]
    legend += marked + [("sram", f"SRAM, {HALO_UM:.0f} um halo"), ("keepout", "keep-out")]
    x = core.left
    y = core.bottom - 1.6 * step
    lines = 1
    for key, text in legend:
        width = 0.8 * step + (len(text) + 4) * FONT_PIXELS * (core.width() + 2 * MARGIN_UM) / PICTURE_WIDTH
        if x + width > core.right and x > core.left:
            x = core.left
            y -= 1.2 * step
            lines += 1
        top.shapes(layer[key]).insert(db.DBox(x, y, x + 0.5 * step, y + 0.5 * step))
        top.shapes(layer["legend"]).insert(legend_text(db, text, x + 0.8 * step, y + 0.25 * step))
        x += width
    top.shapes(layer["legend"]).insert(legend_text(db, label, core.left, y - 1.2 * step))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-point-mode", "false")
    view.set_config("default-text-size", "0")
    view.set_config("bitmap-oversampling", "1")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    view.clear_layers()
    for number, frame, fill, stipple in LAYERS.values():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = stipple
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    target = db.DBox(core.left - MARGIN_UM, core.bottom - (2.3 + 1.2 * lines) * step, core.right + MARGIN_UM,
                     core.top + MARGIN_UM)
    height = round(PICTURE_WIDTH * target.height() / target.width())
    view.save_image_with_options(str(path), PICTURE_WIDTH, height, 1, 1, 0, target, False)


def base_self_test(design, cases):
    """A spare flop whose D is driven by logic must be refused, and the true layout taken."""
    flop = next(name for name in spares_of(design) if design.master(name) == SPARE_FLOP)
    logic = next(net for net in sorted(design.nets) if (driver := design.driver(net)) and driver[0] != "PIN"
                 and not driver[0].startswith("spare_"))
    kept = design.net_of[(flop, "D")]
    design.net_of[(flop, "D")] = logic
    cases.append((f"{flop} D on {logic}", True, bool(taken_spares(design))))
    design.net_of[(flop, "D")] = kept
    cases.append(("true layout", False, bool(taken_spares(design))))


def reach_self_test(a1, listing, check, cases):
    """The reach counts must agree with the later stepping's check, and must not once the check's
    fewest gates are off by one, a free gate beside the worst cell is taken, or the used spares are
    counted as free."""
    counts = reach_counts(a1, listing)
    cases.append(("true reach counts", False, bool(reach_problems(counts, check, GATES_IN_REACH, STEPPING))))
    fewest = min(gates for gates, _ in counts.values())
    altered = dict(check, figures=dict(check["figures"], spare_gates_in_reach_min=str(fewest + 1)))
    cases.append(("check with one more fewest gate", True, bool(reach_problems(counts, altered, GATES_IN_REACH,
                                                                                STEPPING))))
    worst = next(name for name in sorted(counts) if counts[name][0] == fewest)
    centre = a1.components[worst]["centre"]
    gate = next(name for name in spares_of(a1) if name not in listing and a1.master(name) != SPARE_FLOP
                and check_spares.distance(a1.components[name]["centre"], centre) <= REACH_UM)
    taken = dict(listing, **{gate: {"change": CHANGES[0], "signal": "planted", "master": a1.master(gate)}})
    cases.append((f"{gate} beside {worst} taken", True,
                  bool(reach_problems(reach_counts(a1, taken), check, GATES_IN_REACH, STEPPING))))
    cases.append(("used spares counted as free", True,
                  bool(reach_problems(reach_counts(a1, {}), check, GATES_IN_REACH, STEPPING))))


def self_test(a0, a1, listing, report, work, later_check=None):
    """A list short of one spare, a moved spare in A1 and a report cut short must each be refused,
    and the true inputs taken. A base stepping has no list, and a spare of its own wired to logic
    must be refused instead."""
    cases = []
    if a1 is None:
        base_self_test(a0, cases)
        return finish_self_test(cases, report, work)
    if STEPPING in REACH_STEPPINGS:
        reach_self_test(a1, listing, later_check, cases)
    short = dict(list(listing.items())[1:])
    cases.append(("list short of one spare", True, bool(used_spares(a0, a1, short))))
    name = next(iter(listing))
    kept = a1.components[name]
    a1.components[name] = dict(kept, x=kept["x"] + 0.48)
    cases.append(("spare moved by a site", True, bool(metal_only(a0, a1))))
    a1.components[name] = kept
    cases.append(("true layouts and list", False, bool(metal_only(a0, a1) or used_spares(a0, a1, listing))))
    return finish_self_test(cases, report, work)


def finish_self_test(cases, report, work):
    text = Path(report).read_text().splitlines()
    cut = Path(work) / "cut.rpt"
    cut.write_text("\n".join(text[:len(text) // 2]) + "\nTraceback (most recent call last):\n")
    try:
        read_check(cut)
        cases.append(("report cut short", True, False))
    except ValueError:
        cases.append(("report cut short", True, True))
    cut.unlink()
    for case, expected, refused in cases:
        print(f"self-test: {case}: {'refused' if refused else 'taken'}{'' if refused == expected else ', WRONG'}")
    return all(refused == expected for _, expected, refused in cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--a0", "--base", dest="a0", required=True,
                        help="A0 routed DEF, or that of the base stepping that --stepping names")
    parser.add_argument("--stepping", default="A1", choices=sorted(CHANGES_BY_STEPPING),
                        help="the later stepping, whose changes the list holds, or a base stepping (B0) mapped alone")
    parser.add_argument("--a1", help="routed DEF of the later stepping")
    parser.add_argument("--used", help="spares used by the later stepping's changes (the change scripts' lists)")
    parser.add_argument("--a0-check", "--base-check", dest="a0_check",
                        help="spare check report of A0 or of the base stepping")
    parser.add_argument("--a1-check", help="spare check report of the later stepping, with the used spares left out")
    parser.add_argument("--table", help="CSV to write")
    parser.add_argument("--summary", help="reStructuredText summary to write, with the check figures")
    parser.add_argument("--picture", help="PNG to write")
    parser.add_argument("--reach", help="CSV to write with every cell's spare gates and flops in reach (B1)")
    parser.add_argument("--self-test", metavar="WORK", help="feed the cross-checks bad inputs, in WORK")
    args = parser.parse_args()
    global CHANGES, STEPPING, BASE
    STEPPING = args.stepping
    CHANGES = CHANGES_BY_STEPPING[STEPPING]
    BASE = BASE_OF[STEPPING]
    base = STEPPING in BASE_STEPPINGS
    if base:
        if args.a1 or args.used or args.a1_check:
            parser.error(f"{STEPPING} is a base stepping and is mapped from --base alone, without --a1, --used "
                         "and --a1-check")
        if (args.summary or args.self_test) and not args.a0_check:
            parser.error("--summary and --self-test need --base-check")
    if bool(args.a1) != bool(args.used):
        parser.error("--a1 and --used go together")
    if args.summary and not base and not (args.a1 and args.a0_check and args.a1_check):
        parser.error("--summary needs --a1, --used, --a0-check and --a1-check")
    with_reach = STEPPING in REACH_STEPPINGS
    if args.reach and not with_reach:
        parser.error(f"--reach is given for {', '.join(sorted(REACH_STEPPINGS))} only")
    if with_reach and (args.summary or args.self_test or args.reach or args.picture) \
            and not (args.a1 and args.a0_check and args.a1_check):
        parser.error(f"the map of {STEPPING} needs --a1, --used, --base-check and --a1-check")

    for path in (args.a0, args.a1, args.used, args.a0_check, args.a1_check):
        if path and not Path(path).is_file():
            print(f"spare_map: FAIL, no file {path}")
            return 1
    try:
        a0 = check_spares.load(args.a0)
        a1 = check_spares.load(args.a1) if args.a1 else None
        listing = read_listing(args.used) if args.used else {}
        checks = {"a0": read_check(args.a0_check) if args.a0_check else None,
                  "a1": read_check(args.a1_check) if args.a1_check else None}
    except (ValueError, KeyError, IndexError) as error:
        print(f"spare_map: FAIL, {error}")
        return 1

    if args.self_test:
        if (a1 is None and not base) or not args.a0_check:
            parser.error("--self-test needs --a1, --used and --a0-check")
        Path(args.self_test).mkdir(parents=True, exist_ok=True)
        passed = self_test(a0, a1, listing, args.a0_check, args.self_test, checks["a1"])
        print(f"self-test: {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    spares = spares_of(a0)
    if not spares:
        print(f"spare_map: FAIL, {args.a0} holds no spare")
        return 1
    origin = f"the {BASE} layout {args.a0} (sha256 {digest(args.a0)})"
    label = f"timpani core, {len(spares)} spares, {BASE} DEF sha256 {digest(args.a0)}"
    if base:
        problems = taken_spares(a0)
        if problems:
            print(f"spare_map: FAIL, the {STEPPING} DEF uses {len(problems)} of its spares, such as "
                  + "; ".join(problems[:4]))
            return 1
    if a1 is not None:
        try:
            problems = metal_only(a0, a1) + used_spares(a0, a1, listing)
        except (ValueError, KeyError) as error:
            print(f"spare_map: FAIL, cannot compare the layouts and the list: {error!r}")
            return 1
        if problems:
            print(f"spare_map: FAIL, the {STEPPING} DEF is no metal-only change of this A0 with these spares: "
                  f"{len(problems)} differences, such as " + "; ".join(problems[:4]))
            return 1
        origin += f", the {STEPPING} layout {args.a1} (sha256 {digest(args.a1)}) and its list {args.used}"
        label += f", {STEPPING} DEF sha256 {digest(args.a1)}, {len(listing)} taken"

    reach = None
    if with_reach and checks["a1"]:
        reach = {"before": reach_counts(a0, {}), "after": reach_counts(a1, listing),
                 "places": {name: entry["centre"] for name, entry in a1.components.items()},
                 "strip": east_strip(a0, spares, listing)}
        problems = reach_problems(reach["before"], checks["a0"], None, BASE) \
            + reach_problems(reach["after"], checks["a1"], GATES_IN_REACH, STEPPING)
        if problems:
            print("spare_map: FAIL, the reach counts disagree with the spare checks: " + "; ".join(problems))
            return 1
        asked = [re.search(r"has (\d+) spare gates", checks[step]["rules"].get("spares/reach", ("", ""))[1])
                 for step in ("a0", "a1")]
        if all(asked):
            reach["check_note"] = (f" The check of {BASE} asks for {asked[0].group(1)} spare gates in reach of "
                                   f"every cell, that of {STEPPING} for {asked[1].group(1)}.")
        else:
            reach["check_note"] = f" The reach rule failed in {BASE if not asked[0] else STEPPING}."

    if args.table:
        write_table(args.table, a0, spares, listing, origin)
    if args.summary:
        picture = Path(args.picture).name if args.picture else None
        if base:
            write_base_summary(args.summary, a0, spares, checks["a0"], origin, picture)
        else:
            write_summary(args.summary, a0, spares, listing, checks, origin, picture, reach)
    if args.reach:
        write_reach(args.reach, reach, origin)
    if args.picture:
        draw(args.picture, a0, spares, listing, label, reach)
    taken = Counter(use["change"] for use in listing.values())
    print(f"spare_map: {len(spares)} spares in {BASE}, " +
          "".join(f"{taken[change]} taken by {CHANGE_TITLES[change]}, " for change in CHANGES if listing) +
          f"{len(spares) - len(listing)} left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
