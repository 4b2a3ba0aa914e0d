#!/usr/bin/env python3
"""Spare cell map of a timpani base layout (A0 or B0) and of the spares that later steppings took: table, summary and picture."""

import argparse
import csv
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares  # noqa: E402
from check_spares import HALO_UM, KEEPOUT_SHARE, SPARE_FLOP, TIES  # noqa: E402

GENERATOR = "scripts/spare_map.py"
CHANGES_BY_STEPPING = {"A1": ["blend_index", "saturation_flag"],
                       "A2": ["blend_index", "saturation_flag", "padding_stretch", "exact_period"],
                       "B0": []}
CHANGES = CHANGES_BY_STEPPING["A1"]
STEPPING = "A1"
BASE = "A0"
# A base stepping carries its changes in its own RTL, so its DEF stands alone and no spare is taken
BASE_STEPPINGS = {"B0"}
LISTING_COLUMNS = ["change", "signal", "instance", "master"]
CHANGE_STEPPINGS = {"blend_index": "A1", "saturation_flag": "A1", "padding_stretch": "A2", "exact_period": "A2"}
CHANGE_TITLES = {"blend_index": "blend index", "saturation_flag": "saturation flag",
                 "padding_stretch": "padding stretch", "exact_period": "exact period"}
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
            problems.append(f"{name} is only in the {STEPPING if before is None else 'A0'} DEF")
            continue
        keys = ("master", "placed", "x", "y", "orient")
        if any(before.get(key) != after.get(key) for key in keys):
            problems.append(f"{name} differs: {before['master']} at ({before['x']}, {before['y']}) in A0, "
                            f"{after['master']} at ({after['x']}, {after['y']}) in {STEPPING}")
    return problems


def used_spares(a0, a1, listing):
    """Spares connected in the later stepping against the change list; each must be free in A0 and listed once."""
    problems = []
    connected = {name for name in spares_of(a1) if not check_spares.free_spare(a1, name)}
    for name in sorted(connected - set(listing)):
        problems.append(f"{name} is connected in the {STEPPING} DEF but not listed")
    for name in sorted(set(listing) - connected):
        problems.append(f"{name} is listed but free in the {STEPPING} DEF")
    for name, use in sorted(listing.items()):
        entry = a0.components.get(name)
        if entry is None:
            problems.append(f"{name} is no cell of the A0 DEF")
            continue
        if not check_spares.free_spare(a0, name):
            problems.append(f"{name} is already connected in the A0 DEF")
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


def write_summary(path, a0, spares, listing, checks, origin, picture):
    masters = sorted(Counter(a0.master(name) for name in spares).items())
    taken = {change: Counter(a0.master(n) for n, use in listing.items() if use["change"] == change)
             for change in CHANGES}
    lines = [f".. Generated by {GENERATOR} from {origin}. Do not edit.", "",
             f"Spare cells of A0 and {STEPPING}", "========================", "",
             f"A0 carries {len(spares):,} spare gates and flops in {len({cluster_of(n) for n in spares})} groups "
             f"(the numbered clusters and the index group beside the blend index stage). The {STEPPING} changes take "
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
    lines += rst_table(["Cell", "A0"] + [CHANGE_TITLES[change].capitalize() for change in CHANGES] + [f"Left in {STEPPING}"],
                       rows)

    lines += [f"Spares taken by {STEPPING}", "------------------", ""]
    rows = []
    for name, use in sorted(listing.items(), key=lambda item: (CHANGES.index(item[1]["change"]), item[1]["signal"])):
        entry = a0.components[name]
        rows.append([CHANGE_TITLES[use["change"]], f"``{use['signal']}``", f"``{name}``", f"``{entry['master']}``",
                     f"{entry['x']:.1f}, {entry['y']:.1f}"])
    lines += rst_table(["Change", "Signal", "Instance", "Cell", "Place (um)"], rows)

    lines += ["Spare check", "-----------", "",
              "The figures come from the spare check (``scripts/check_spares.py``) on the two layouts above. "
              f"In {STEPPING} a used spare counts as logic, not as a spare, but the cluster, placement and grid rules "
              "still count it where it stands, since no cell moves.", ""]
    rows = [[text] + [checks[step]["figures"][key] for step in ("a0", "a1")] for key, text in SUMMARY_FIGURES]
    rules = sorted(set(checks["a0"]["rules"]) | set(checks["a1"]["rules"]))
    rows += [[f"``{rule}``"] + [checks[step]["rules"].get(rule, ("not run",))[0] for step in ("a0", "a1")]
             for rule in rules]
    rows.append(["verdict", checks["a0"]["verdict"], checks["a1"]["verdict"]])
    lines += rst_table(["Figure or rule", "A0", STEPPING], rows)
    Path(path).write_text("\n".join(lines))


def write_base_summary(path, design, spares, check, origin, picture):
    clusters = {cluster_of(name) for name in spares}
    extra = sorted(cluster for cluster in clusters if cluster.startswith("extra_"))
    groups = "the numbered clusters, the index group beside the blend index stage"
    if extra:
        extra_masters = sorted({design.master(name) for name in spares if cluster_of(name) in extra})
        cells = " and ".join(f"``{master}``" for master in extra_masters)
        groups += f" and {len(extra)} extra groups of {cells} cells"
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


def taken_spares(design):
    """Spares that carry logic, which a base stepping must not have."""
    return [f"{name} is connected in the {STEPPING} DEF" for name in spares_of(design)
            if not check_spares.free_spare(design, name)]


def legend_text(db, text, x, y):
    shape = db.DText(text, db.DTrans(x, y))
    shape.valign = db.VAlign.VAlignCenter
    return shape


def draw(path, a0, spares, listing, label):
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

    # Legend under the core
    step = core.height() * 0.035
    legend = [("gate", "spare gate"), ("flop", "spare flop")]
    if listing:
        legend += [(change, f"{CHANGE_STEPPINGS[change]} {CHANGE_TITLES[change]}") for change in CHANGES]
    legend += [("sram", f"SRAM, {HALO_UM:.0f} um halo"), ("keepout", "keep-out")]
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


def self_test(a0, a1, listing, report, work):
    """A list short of one spare, a moved spare in A1 and a report cut short must each be refused,
    and the true inputs taken. A base stepping has no list, and a spare of its own wired to logic
    must be refused instead."""
    cases = []
    if a1 is None:
        base_self_test(a0, cases)
        return finish_self_test(cases, report, work)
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
    parser.add_argument("--self-test", metavar="WORK", help="feed the cross-checks bad inputs, in WORK")
    args = parser.parse_args()
    global CHANGES, STEPPING, BASE
    STEPPING = args.stepping
    CHANGES = CHANGES_BY_STEPPING[STEPPING]
    base = STEPPING in BASE_STEPPINGS
    if base:
        BASE = STEPPING
        if args.a1 or args.used or args.a1_check:
            parser.error(f"{STEPPING} is a base stepping and is mapped from --base alone, without --a1, --used "
                         "and --a1-check")
        if (args.summary or args.self_test) and not args.a0_check:
            parser.error("--summary and --self-test need --base-check")
    if bool(args.a1) != bool(args.used):
        parser.error("--a1 and --used go together")
    if args.summary and not base and not (args.a1 and args.a0_check and args.a1_check):
        parser.error("--summary needs --a1, --used, --a0-check and --a1-check")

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
        passed = self_test(a0, a1, listing, args.a0_check, args.self_test)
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

    if args.table:
        write_table(args.table, a0, spares, listing, origin)
    if args.summary:
        picture = Path(args.picture).name if args.picture else None
        if base:
            write_base_summary(args.summary, a0, spares, checks["a0"], origin, picture)
        else:
            write_summary(args.summary, a0, spares, listing, checks, origin, picture)
    if args.picture:
        draw(args.picture, a0, spares, listing, label)
    taken = Counter(use["change"] for use in listing.values())
    print(f"spare_map: {len(spares)} spares in {BASE}, " +
          "".join(f"{taken[change]} taken by {CHANGE_TITLES[change]}, " for change in CHANGES if listing) +
          f"{len(spares) - len(listing)} left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
