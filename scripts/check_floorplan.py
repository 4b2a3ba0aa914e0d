#!/usr/bin/env python3
"""Floorplan and scan targets of timpani on a DEF; --self-test makes a clean DEF and one broken copy per rule, and each must fail."""

import argparse
import glob
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TARGET_UTILIZATION_PCT = 53.0
UTILIZATION_BAND_PCT = 2.0
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.03
HALO_UM = 40.0
KEEPOUT_SHARE = 0.2
MACRO_ORIENTS = {"N", "FS"}
SIGNAL_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_CUTS = ["Via1", "Via2", "Via3", "Via4"]
SCAN_CHAINS = 4

# Pin sides from the interface document (section Pins); the south side has supplies only
SIDES = {
    "west": ["in_clk", "in_data*", "in_valid", "in_frame"],
    "east": ["out_clk", "out_data*", "out_valid", "out_frame"],
    "north": ["clk", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*", "spi_*"],
}

# Cells that carry no logic and so count neither for utilization nor as scan flops
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "CORE ENDCAP", "ENDCAP"}

# The first stage of a synchronizer (sync_cell's register stage) must never end a scan chain
SYNC_FIRST_STAGE = re.compile(r"[./]stage\[0\]")


def pdk_lefs():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    kit = Path(root) / "ihp-sg13g2/libs.ref"
    tech = platform / "sg13g2_tech.lef"
    lefs = [tech if tech.exists() else kit / "sg13g2_stdcell/lef/sg13g2_tech.lef",
            kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef"]
    lefs += sorted(Path(p) for p in glob.glob(str(kit / "sg13g2_sram/lef/*.lef")))
    lefs += [platform / "bondpad_70x70.lef"] if (platform / "bondpad_70x70.lef").exists() else []
    return [str(path) for path in lefs]


def matches(patterns, name):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), one) for p in patterns for one in (name, base))


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def holds(self, other):
        return self.x0 < other.x0 < self.x1 and self.y0 < other.y0 < self.y1

    def grown(self, by):
        return Box(self.x0 - by, self.y0 - by, self.x1 + by, self.y1 + by)

    def clipped(self, other):
        box = Box(max(self.x0, other.x0), max(self.y0, other.y0), min(self.x1, other.x1), min(self.y1, other.y1))
        return box if box.x0 < box.x1 and box.y0 < box.y1 else None

    def __repr__(self):
        return f"({self.x0:.2f} {self.y0:.2f}) ({self.x1:.2f} {self.y1:.2f})"


def union_area(boxes):
    """Area covered by a set of boxes, by sweeping the x intervals."""
    xs = sorted({x for box in boxes for x in (box.x0, box.x1)})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box.y0, box.y1) for box in boxes if box.x0 <= left and box.x1 >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
                top = high
        total += covered * (right - left)
    return total


# LEF

class Lef:
    def __init__(self):
        self.masters = {}      # name: {"class": str, "size": (w, h), "pins": {pin: direction}}
        self.layers = []       # routing and cut layers in order
        self.kinds = {}
        self.widths = {}
        self.vias = {}         # name: set of layers
        self.sites = {}

    def read(self, path):
        text = Path(path).read_text(errors="replace")
        lines = [line.split("#")[0].strip() for line in text.splitlines()]
        index = 0
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            key = words[0].upper()
            if key == "PROPERTYDEFINITIONS":
                while index < len(lines) and not re.match(r"END\s+PROPERTYDEFINITIONS", lines[index], re.I):
                    index += 1
            elif key == "LAYER" and len(words) >= 2:
                name, kind = words[1], None
                while index < len(lines) and not re.match(rf"END\s+{re.escape(name)}\b", lines[index], re.I):
                    inner = lines[index].replace(";", " ").split()
                    if inner and inner[0].upper() == "TYPE":
                        kind = inner[1].upper()
                    if inner and inner[0].upper() == "WIDTH" and len(inner) == 2:
                        self.widths[name] = float(inner[1])
                    index += 1
                if kind in ("ROUTING", "CUT"):
                    self.layers.append(name)
                    self.kinds[name] = kind
            elif key == "VIA" and len(words) >= 2:
                name, layers = words[1], set()
                while index < len(lines) and not re.match(rf"END\s+{re.escape(name)}\b", lines[index], re.I):
                    inner = lines[index].replace(";", " ").split()
                    if inner and inner[0].upper() == "LAYER":
                        layers.add(inner[1])
                    if inner and inner[0].upper() == "VIARULE":
                        layers.add("?")
                    index += 1
                self.vias[name] = layers
            elif key == "SITE" and len(words) >= 2:
                name = words[1]
                while index < len(lines) and not re.match(rf"END\s+{re.escape(name)}\b", lines[index], re.I):
                    inner = lines[index].replace(";", " ").split()
                    if inner and inner[0].upper() == "SIZE":
                        self.sites[name] = (float(inner[1]), float(inner[3]))
                    index += 1
            elif key == "MACRO" and len(words) >= 2:
                name = words[1]
                master = {"class": "", "size": None, "pins": {}}
                pin = None
                while index < len(lines) and not re.fullmatch(rf"END\s+{re.escape(name)}", lines[index], re.I):
                    inner = lines[index].replace(";", " ").split()
                    index += 1
                    if not inner:
                        continue
                    head = inner[0].upper()
                    if head == "CLASS" and pin is None:
                        master["class"] = " ".join(inner[1:]).upper()
                    elif head == "SIZE" and pin is None:
                        master["size"] = (float(inner[1]), float(inner[3]))
                    elif head == "PIN":
                        pin = inner[1]
                        master["pins"][pin] = "INPUT"
                    elif head == "DIRECTION" and pin:
                        master["pins"][pin] = inner[1].upper()
                    elif head == "USE" and pin and inner[1].upper() in ("POWER", "GROUND"):
                        master["pins"][pin] = inner[1].upper()
                    elif head == "END" and pin and len(inner) > 1 and inner[1] == pin:
                        pin = None
                index += 1
                self.masters[name] = master


# DEF

ORIENT_SWAPS = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}


class Def:
    def __init__(self, path, lef):
        self.lef = lef
        self.units = 1000.0
        self.die = None
        self.rows = []            # (name, site, Box)
        self.components = {}      # name: dict(master, status, x, y, orient, box)
        self.pins = {}            # name: dict(net, direction, use, x, y, status)
        self.special = []         # (net, layer, Box)
        self.nets = {}            # name: dict(use, conns, shapes)
        self.def_vias = {}
        self.problems = []
        self.read(path)

    def um(self, value):
        return float(value) / self.units

    def statements(self, path):
        """Yields (section, words) for each statement; a section's END line has no semicolon."""
        sections = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "SCANCHAINS", "GROUPS", "REGIONS",
                    "NONDEFAULTRULES", "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS", "STYLES")
        section, words = None, []
        with open(path, errors="replace") as handle:
            for line in handle:
                if line.lstrip().startswith("#"):
                    continue
                for token in line.replace(";", " ; ").split():
                    if words == ["END"] and token in sections + ("DESIGN",):
                        if token == section:
                            section = None
                        words = []
                    elif token == ";":
                        if words and section is None and words[0] in sections:
                            section = words[0]
                        elif words:
                            yield section, words
                        words = []
                    else:
                        words.append(token)
        if section is not None:
            self.problems.append(f"the section {section} has no END")

    def read(self, path):
        for section, words in self.statements(path):
            if section is None:
                self.header(words)
            elif section == "COMPONENTS" and words[0] == "-":
                self.component(words)
            elif section == "PINS" and words[0] == "-":
                self.pin(words)
            elif section == "VIAS" and words[0] == "-":
                self.via(words)
            elif section == "SPECIALNETS" and words[0] == "-":
                self.net(words, special=True)
            elif section == "NETS" and words[0] == "-":
                self.net(words, special=False)
        if self.die is None:
            self.problems.append("no DIEAREA")

    def header(self, words):
        if words[0] == "UNITS" and len(words) >= 4:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            points = [(self.um(words[i + 1]), self.um(words[i + 2])) for i, word in enumerate(words) if word == "("]
            self.die = Box(min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
        elif words[0] == "ROW" and len(words) >= 6:
            site = words[2]
            x, y, orient = self.um(words[3]), self.um(words[4]), words[5]
            count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
            if "DO" in words:
                at = words.index("DO")
                count_x, count_y = int(words[at + 1]), int(words[at + 3])
                if "STEP" in words:
                    step = words.index("STEP")
                    step_x, step_y = self.um(words[step + 1]), self.um(words[step + 2])
            width, height = self.lef.sites.get(site, (None, None))
            if width is None:
                self.problems.append(f"row {words[1]} has the unknown site {site}")
                return
            span_x = (count_x - 1) * step_x + width if count_x > 0 else 0
            span_y = (count_y - 1) * step_y + height if count_y > 0 else 0
            self.rows.append((words[1], site, Box(x, y, x + span_x, y + span_y)))

    def component(self, words):
        name, master = words[1], words[2]
        entry = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None, "box": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                entry.update(status=word, x=self.um(words[index + 2]), y=self.um(words[index + 3]), orient=words[index + 5])
            elif word == "HALO":
                at = index + 1 + (words[index + 1] == "SOFT")
                entry["halo"] = [self.um(value) for value in words[at:at + 4]]
        known = self.lef.masters.get(master)
        if known is None:
            self.problems.append(f"component {name} has the unknown master {master}")
        elif entry["x"] is not None:
            width, height = known["size"]
            if ORIENT_SWAPS.get(entry["orient"], False):
                width, height = height, width
            entry["box"] = Box(entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
        self.components[name] = entry

    def pin(self, words):
        entry = {"net": None, "direction": None, "use": "SIGNAL", "x": None, "y": None, "status": "UNPLACED", "layers": set()}
        for index, word in enumerate(words):
            follow = words[index + 1] if index + 1 < len(words) else None
            if word == "NET":
                entry["net"] = follow
            elif word == "DIRECTION":
                entry["direction"] = follow
            elif word == "USE":
                entry["use"] = follow
            elif word == "LAYER":
                entry["layers"].add(follow)
            elif word in ("PLACED", "FIXED", "COVER") and follow == "(":
                entry.update(status=word, x=self.um(words[index + 2]), y=self.um(words[index + 3]))
        self.pins[words[1]] = entry

    def via(self, words):
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers |= set(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                layers.add(words[index + 1])
        self.def_vias[words[1]] = layers

    def via_layers(self, name):
        if name in self.def_vias:
            return self.def_vias[name]
        return self.lef.vias.get(name)

    def net(self, words, special):
        name = words[1]
        entry = {"use": "SIGNAL", "conns": [], "shapes": [], "special": special}
        index = 2
        while index < len(words) and words[index] == "(":
            entry["conns"].append((words[index + 1], words[index + 2]))
            index += 4 if words[index + 3] == ")" else 5
        layer, width, point = None, 0.0, None
        while index < len(words):
            word = words[index]
            follow = words[index + 1] if index + 1 < len(words) else None
            if word == "USE":
                entry["use"] = follow
                index += 2
            elif word in ("ROUTED", "FIXED", "COVER", "NEW") and follow and follow != "(":
                layer, point = follow, None
                index += 2
                if special and index < len(words) and re.fullmatch(r"-?\d+", words[index]):
                    width = self.um(words[index])
                    index += 1
                else:
                    width = self.lef.widths.get(layer, 0.0)
            elif word in ("RECT", "POLYGON") and special and follow and follow != "(":
                layer, points, index = follow, [], index + 2
                while index < len(words) and words[index] == "(":
                    points.append((self.um(words[index + 1]), self.um(words[index + 2])))
                    index += 4
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                entry["shapes"].append((layer, Box(min(xs), min(ys), max(xs), max(ys))))
            elif word == "RECT" and follow == "(" and point is not None:
                offsets = [self.um(v) for v in words[index + 2:index + 6]]
                entry["shapes"].append((layer, Box(point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])))
                index += 7
            elif word == "(" and layer is not None:
                x = point[0] if words[index + 1] == "*" and point else self.um(words[index + 1])
                y = point[1] if words[index + 2] == "*" and point else self.um(words[index + 2])
                half = width / 2
                start = point or (x, y)
                entry["shapes"].append((layer, Box(min(start[0], x) - half, min(start[1], y) - half, max(start[0], x) + half, max(start[1], y) + half)))
                point = (x, y)
                index = words.index(")", index) + 1
            elif layer is not None and point is not None and word not in SKIPPED and not re.fullmatch(r"-?\d+", word):
                layers = self.via_layers(word)
                if layers is None:
                    self.problems.append(f"net {name} uses the via {word}, which no LEF or VIAS entry defines")
                    layers = {"?"}
                for one in layers:
                    entry["shapes"].append((one, Box(point[0], point[1], point[0], point[1])))
                others = [one for one in layers if self.lef.kinds.get(one) == "ROUTING" and one != layer]
                if others:
                    layer = others[0]
                    width = self.lef.widths.get(layer, width)
                index += 1
            else:
                index += 1
        if special:
            self.special += [(name, layer_name, box) for layer_name, box in entry["shapes"]]
            self.nets.setdefault(name, entry | {"shapes": []})
        else:
            self.nets[name] = entry


SKIPPED = {"+", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL", "DO", "BY", "STEP", "NEW", "SHIELD", "WEIGHT",
           "SOURCE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY", "VOLTAGE",
           "RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE",
           "FILLWIRE", "FILLWIREOPC", "DRCFILL", "NETLIST", "DIST", "USER", "TIMING", "TEST", "SIGNAL", "CLOCK", "POWER",
           "GROUND", "SCAN", "RESET", "ANALOG", "TIEOFF"}


# Checks

class Report:
    def __init__(self, quiet=False):
        self.failed, self.lines, self.quiet = [], [], quiet

    def result(self, rule, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
        if not passed:
            self.failed.append(rule)
        if not self.quiet:
            print(self.lines[-1])

    def figure(self, name, value, text=""):
        self.lines.append(f"FIGURE {name} {value}" + (f" ({text})" if text else ""))
        if not self.quiet:
            print(self.lines[-1])

    def note(self, text):
        self.lines.append(f"NOTE {text}")
        if not self.quiet:
            print(self.lines[-1])


def core_box(design):
    boxes = [box for _, _, box in design.rows]
    if not boxes:
        return None
    return Box(min(b.x0 for b in boxes), min(b.y0 for b in boxes), max(b.x1 for b in boxes), max(b.y1 for b in boxes))


def enters(shape, box):
    """A shape with area that overlaps the box, or a via or point inside it."""
    return shape.overlaps(box) or box.holds(shape)


def keepout_box(core):
    side = KEEPOUT_SHARE * min(core.x1 - core.x0, core.y1 - core.y0)
    return Box(core.x1 - side, core.y0, core.x1, core.y0 + side)


def master_class(design, name):
    return design.lef.masters.get(design.components[name]["master"], {}).get("class", "")


def macros(design):
    return [name for name in design.components if master_class(design, name).startswith("BLOCK")]


def standard_cells(design, logic_only=False):
    found = []
    for name in design.components:
        kind = master_class(design, name)
        if kind.startswith("CORE") and not (logic_only and kind in PHYSICAL_CLASSES):
            found.append(name)
    return found


def side_of(design, x, y):
    die = design.die
    gaps = {"west": x - die.x0, "east": die.x1 - x, "south": y - die.y0, "north": die.y1 - y}
    return min(gaps, key=gaps.get)


def wanted_side(name):
    for side, patterns in SIDES.items():
        if matches(patterns, name):
            return side
    return None


def check_outline(design, report):
    core = core_box(design)
    if core is None:
        report.result("outline", False, "the DEF has no rows, so the core can't be found")
        return None
    width, height = core.x1 - core.x0, core.y1 - core.y0
    ratio = width / height
    report.figure("core_um", f"{width:.2f} x {height:.2f}")
    report.figure("die_um", f"{design.die.x1 - design.die.x0:.2f} x {design.die.y1 - design.die.y0:.2f}")
    inside = design.die.x0 <= core.x0 and core.x1 <= design.die.x1 and design.die.y0 <= core.y0 and core.y1 <= design.die.y1
    report.result("outline", inside and abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                  f"core {width:.1f} x {height:.1f} um, width to height {ratio:.3f} (target {ASPECT_RATIO} within {ASPECT_TOLERANCE})"
                  + ("" if inside else ", and the core is not inside the die"))
    return core


def check_utilization(design, report, core, final):
    cells = standard_cells(design, logic_only=True)
    missing = sorted({design.components[n]["master"] for n in cells if design.lef.masters[design.components[n]["master"]]["size"] is None})
    if missing:
        report.result("utilization", False, f"masters without a size: {', '.join(missing[:5])}")
        return
    area = sum(design.lef.masters[design.components[n]["master"]]["size"][0] * design.lef.masters[design.components[n]["master"]]["size"][1] for n in cells)
    blocked = [box.clipped(core) for box in [design.components[n]["box"].grown(HALO_UM) for n in macros(design) if design.components[n]["box"]] + [keepout_box(core)]]
    free = core.area() - union_area([box for box in blocked if box])
    if free <= 0:
        report.result("utilization", False, "SRAMs, halos and keep-out cover the whole core")
        return
    share = 100.0 * area / free
    report.figure("cell_area_um2", f"{area:.0f}", f"{len(cells)} cells without fill, decap, taps and diodes")
    report.figure("free_core_um2", f"{free:.0f}", "core less SRAMs, their halos and the keep-out")
    report.figure("utilization_pct", f"{share:.1f}", f"target {TARGET_UTILIZATION_PCT:g}")
    if final:
        report.result("utilization", abs(share - TARGET_UTILIZATION_PCT) <= UTILIZATION_BAND_PCT,
                      f"{share:.1f}% (target {TARGET_UTILIZATION_PCT:g} within {UTILIZATION_BAND_PCT:g} points at the final outline)")
    else:
        report.note(f"utilization {share:.1f}% is a figure at this outline, not a pass or fail")


def check_keepout(design, report, core, routed):
    box = keepout_box(core)
    report.figure("keepout_um", f"{box.x1 - box.x0:.2f} square at {box}")
    cells = [n for n, c in design.components.items() if c["box"] is not None and c["box"].overlaps(box)]
    report.result("keepout/cells", not cells, f"{len(cells)} instances in the keep-out" + (f": {', '.join(cells[:5])}" if cells else ""))
    rows = [name for name, _, row in design.rows if row.overlaps(box)]
    report.result("keepout/rows", not rows, f"{len(rows)} rows enter the keep-out" + (f": {', '.join(rows[:5])}" if rows else ""))
    stripes = [(net, layer) for net, layer, shape in design.special if enters(shape, box)]
    report.result("keepout/stripes", not stripes, f"{len(stripes)} supply shapes in the keep-out" +
                  (f", on {', '.join(sorted({f'{net} {layer}' for net, layer in stripes}))}" if stripes else ""))
    if routed:
        wires = sorted({net for net, entry in design.nets.items() if not entry.get("special")
                        for _, shape in entry["shapes"] if enters(shape, box)})
        report.result("keepout/routing", not wires, f"{len(wires)} signal nets route through the keep-out" + (f": {', '.join(wires[:5])}" if wires else ""))


def pads_of(design, net):
    entry = design.nets.get(net) if net else None
    if entry is None:
        return []
    return [inst for inst, _ in entry["conns"] if inst != "PIN" and inst in design.components and master_class(design, inst).startswith("PAD")]


def check_pins(design, report):
    wrong, unplaced, unknown, pads_checked = [], [], [], 0
    signal_pins = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal_pins:
        report.result("pins", False, "the DEF has no signal pins")
        return
    for name, pin in sorted(signal_pins.items()):
        side = wanted_side(name)
        if side is None:
            unknown.append(name)
            continue
        if pin["x"] is None:
            unplaced.append(name)
        elif side_of(design, pin["x"], pin["y"]) != side:
            wrong.append(f"{name} on the {side_of(design, pin['x'], pin['y'])} side, not {side}")
        for pad in pads_of(design, pin["net"]):
            box = design.components[pad]["box"]
            pads_checked += 1
            if box is None:
                unplaced.append(pad)
            elif side_of(design, (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2) != side:
                wrong.append(f"pad {pad} of {name} on the {side_of(design, (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2)} side, not {side}")
    south = []
    for name in design.components:
        box = design.components[name]["box"]
        kind = master_class(design, name)
        if box is None or not kind.startswith("PAD") or "SPACER" in kind:
            continue
        signal_pins_of_pad = [pin for pin, direction in design.lef.masters[design.components[name]["master"]]["pins"].items() if direction not in ("POWER", "GROUND")]
        if signal_pins_of_pad and side_of(design, (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2) == "south" and not kind.endswith("POWER"):
            south.append(name)
    problems = wrong + [f"{n} is not placed" for n in unplaced] + [f"{n} has no side in the interface document" for n in unknown] + [f"signal pad {n} on the south side" for n in south]
    report.result("pins", not problems, f"{len(signal_pins)} signal pins and {pads_checked} pads on their sides" if not problems else "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))


def check_macros(design, report, core):
    names = macros(design)
    if not names:
        report.result("macros", False, "the DEF has no SRAM")
        return
    problems = []
    for name in sorted(names):
        entry = design.components[name]
        if entry["box"] is None:
            problems.append(f"{name} is not placed")
            continue
        if entry["orient"] not in MACRO_ORIENTS:
            problems.append(f"{name} is {entry['orient']} (R0 or MX only)")
        if not (core.x0 <= entry["box"].x0 and entry["box"].x1 <= core.x1 and core.y0 <= entry["box"].y0 and entry["box"].y1 <= core.y1):
            problems.append(f"{name} is not inside the core")
    report.result("macros", not problems, f"{len(names)} SRAMs, each R0 or MX and inside the core" if not problems else "; ".join(problems))


def check_halos(design, report, placed):
    problems = []
    boxes = {name: design.components[name]["box"] for name in macros(design) if design.components[name]["box"]}
    for name, box in boxes.items():
        halo = design.components[name]["halo"]
        if halo is not None and min(halo) < HALO_UM - 1e-6:
            problems.append(f"{name} has a halo of {' '.join(f'{v:g}' for v in halo)} um in the DEF")
    if not placed:
        report.note("standard cells are not placed yet, so only the halos' settings are judged")
    else:
        cells = [cell for cell in standard_cells(design) if design.components[cell]["box"] is not None]
        for name, box in boxes.items():
            near = [cell for cell in cells if design.components[cell]["box"].overlaps(box.grown(HALO_UM))]
            if near:
                problems.append(f"{len(near)} cells within {HALO_UM:g} um of {name}, such as {near[0]}")
    report.result("halos", not problems, f"{HALO_UM:g} um around each of {len(boxes)} SRAMs" + (" holds no cell" if placed else "")
                  if not problems else "; ".join(problems[:6]))


def check_layers(design, report):
    allowed = set(SIGNAL_METALS + SIGNAL_CUTS)
    wrong, count = defaultdict(set), 0
    for net, entry in design.nets.items():
        if entry.get("special") or entry["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in entry["shapes"]:
            count += 1
            if layer not in allowed:
                wrong[layer].add(net)
    if count == 0:
        report.result("layers/routing", False, "no signal net has routing")
        return
    report.result("layers/routing", not wrong, f"{count} signal shapes, all on Metal1 to Metal5" if not wrong else
                  "; ".join(f"{len(nets)} nets on {layer}, such as {sorted(nets)[0]}" for layer, nets in sorted(wrong.items())))


def read_settings(paths):
    """Make variables, and Tcl commands with their plain numeric variables put in, as text."""
    variables, numbers, commands = {}, {}, []
    for path in paths:
        text = Path(path).read_text(errors="replace").replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#")[0].strip()
            found = re.match(r"(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*)", line)
            number = re.fullmatch(r"set\s+(\w+)\s+(-?[\d.]+)", line)
            if found:
                variables[found[1]] = found[2].strip()
            elif number:
                numbers[number[1]] = number[2]
            elif line:
                commands.append(re.sub(r"\$\{?(\w+)\}?", lambda m: numbers.get(m[1], m[0]), line))
    return variables, commands


def check_settings(paths, report):
    if not paths:
        report.result("settings", False, "no settings file was given")
        return
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        report.result("settings", False, f"missing: {', '.join(missing)}")
        return
    variables, commands = read_settings(paths)
    top = None
    for command in commands:
        found = re.search(r"set_routing_layers\b.*-signal\s+\{?(\w+)\s*-\s*(\w+)", command)
        if found:
            top = (found[1], found[2])
    if top is None and "MAX_ROUTING_LAYER" in variables:
        top = (variables.get("MIN_ROUTING_LAYER", "Metal1"), variables["MAX_ROUTING_LAYER"])
    if top is None:
        report.result("settings/layers", False, "no set_routing_layers -signal nor MAX_ROUTING_LAYER in the settings")
    else:
        good = all(layer in SIGNAL_METALS for layer in top)
        report.result("settings/layers", good, f"signals on {top[0]} to {top[1]}" + ("" if good else " (Metal1 to Metal5 only)"))
    halos = []
    for command in commands:
        for found in re.finditer(r"-halo(?:_width_[xy]|_width|_x|_y)?\s+\{?([\d.]+)(?:\s+([\d.]+))?", command):
            halos += [float(v) for v in found.groups() if v]
    if "MACRO_PLACE_HALO" in variables:
        halos += [float(v) for v in variables["MACRO_PLACE_HALO"].split()]
    if not halos:
        report.result("settings/halos", False, "no macro halo (-halo or MACRO_PLACE_HALO) in the settings")
    else:
        report.result("settings/halos", min(halos) >= HALO_UM, f"halos of {', '.join(f'{v:g}' for v in sorted(set(halos)))} um (at least {HALO_UM:g})")


SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}


def check_power_sources(design, report, config):
    """Each core supply pad has one feed point in the sign-off configuration, on its net's wires beside the pad."""
    if not Path(config).is_file():
        report.result("power/sources", False, f"missing {config}")
        return
    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    problems, count = [], 0
    for net, master in SUPPLY_PADS.items():
        pads = {name: c["box"] for name, c in design.components.items() if c["master"] == master and c["box"] is not None}
        points = sources.get(net, [])
        used = set()
        for layer, x, y in points:
            count += 1
            on_wire = any(n == net and l == layer and b.x0 <= x <= b.x1 and b.y0 <= y <= b.y1 for n, l, b in design.special)
            beside = [name for name, box in pads.items() if side_of(design, (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2) in ("north", "south")
                      and box.x0 <= x <= box.x1 or side_of(design, (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2) in ("east", "west") and box.y0 <= y <= box.y1]
            if not on_wire:
                problems.append(f"{net} point {layer} ({x:g}, {y:g}) is on no {net} wire")
            if not beside:
                problems.append(f"{net} point {layer} ({x:g}, {y:g}) is beside no {master}")
            used |= set(beside)
        problems += [f"{name} has no {net} feed point" for name in sorted(set(pads) - used)]
        if not pads:
            problems.append(f"the layout has no {master}")
    report.result("power/sources", not problems, f"{count} feed points, one beside each core supply pad" if not problems else "; ".join(problems[:6]))


def check_chains(design, report, chains):
    nets_of = {}
    for net, entry in design.nets.items():
        for inst, pin in entry["conns"]:
            nets_of[inst, pin] = net
    drivers = {}
    for net, entry in design.nets.items():
        for inst, pin in entry["conns"]:
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif inst in design.components:
                master = design.lef.masters.get(design.components[inst]["master"], {})
                direction = master.get("pins", {}).get(pin)
                if direction == "OUTPUT" or pin == "pad" and master.get("class") == "PAD OUTPUT":
                    drivers[net] = (inst, pin)
    flops = {name for name in standard_cells(design) if "CLK" in design.lef.masters[design.components[name]["master"]]["pins"]
             and not design.components[name]["master"].startswith(("sg13g2_lgcp", "sg13g2_slgcp"))}
    plain = sorted(name for name in flops if "SCD" not in design.lef.masters[design.components[name]["master"]]["pins"])
    report.result("scan/flops", not plain, f"{len(flops)} flops, all scan flops" if not plain else f"{len(plain)} flops are no scan flops, such as {plain[0]}")
    seen, lengths, problems = {}, [], []
    for index in range(chains):
        out_port, in_port = f"scan_out[{index}]", f"scan_in[{index}]"
        if out_port not in design.pins:
            problems.append(f"no port {out_port}")
            continue
        net, order, steps = design.pins[out_port]["net"], [], 0
        while True:
            steps += 1
            driver = drivers.get(net)
            if driver is None or steps > 10 * len(design.components) + 10:
                problems.append(f"chain {index} stops at net {net}, which has no driver")
                break
            inst, pin = driver
            if inst == "PIN":
                if pin != in_port:
                    problems.append(f"chain {index} starts at {pin}, not {in_port}")
                break
            master = design.lef.masters[design.components[inst]["master"]]
            inputs = [p for p, d in master["pins"].items() if d == "INPUT"]
            if "SCD" in master["pins"]:
                order.append(inst)
                net = nets_of.get((inst, "SCD"))
            elif master["class"].startswith("PAD"):
                net = nets_of.get((inst, "c2p" if pin == "pad" else "pad"))
            elif len(inputs) == 1:
                net = nets_of.get((inst, inputs[0]))
            elif design.components[inst]["master"].startswith("sg13g2_dl"):
                net = nets_of.get((inst, "D"))
            else:
                problems.append(f"chain {index} passes through {inst} ({design.components[inst]['master']})")
                break
        order.reverse()
        lengths.append(len(order))
        for inst in order:
            if inst in seen:
                problems.append(f"{inst} is in chains {seen[inst]} and {index}")
            seen[inst] = index
        if order and SYNC_FIRST_STAGE.search(order[-1]):
            problems.append(f"chain {index} ends on the synchronizer stage {order[-1]}")
    left = sorted(flops - seen.keys())
    if left:
        problems.append(f"{len(left)} flops are in no chain, such as {left[0]}")
    if lengths:
        report.figure("scan_chain_lengths", " ".join(map(str, lengths)))
    if lengths and max(lengths) - min(lengths) > max(1, 0.02 * max(lengths)):
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    report.result("scan/chains", not problems, f"{chains} chains hold every flop once" if not problems else "; ".join(problems[:6]))


def run(args, lefs, report):
    lef = Lef()
    for path in lefs:
        if not Path(path).is_file():
            report.result("inputs", False, f"missing LEF {path}")
            return
        lef.read(path)
    if not args.def_file or not Path(args.def_file).is_file():
        report.result("inputs", False, f"missing DEF {args.def_file}")
        return
    design = Def(args.def_file, lef)
    report.result("inputs", not design.problems, f"{len(design.components)} instances, {len(design.pins)} pins, {len(design.nets)} nets read"
                  if not design.problems else "; ".join(design.problems[:5]))
    if design.die is None:
        return
    core = check_outline(design, report)
    if core is None:
        return
    placed = args.stage in ("placed", "routed")
    check_utilization(design, report, core, args.final_outline)
    check_keepout(design, report, core, args.stage == "routed")
    check_pins(design, report)
    check_macros(design, report, core)
    check_halos(design, report, placed)
    if args.stage == "routed":
        check_layers(design, report)
    check_settings(args.settings, report)
    if args.signoff:
        check_power_sources(design, report, args.signoff)
    if args.chains:
        check_chains(design, report, args.chains)


# Self-test: a small clean floorplan, then one fault a rule

def write_test_def(path, fault=None):
    """A 1.3:1 core with one SRAM and its halo, the keep-out, pads on their sides, rows, a stripe and one routed net."""
    site, row_height, columns, count_rows = 480, 3780, 1664, 162
    width, height = columns * site, count_rows * row_height
    die, margin = (1_400_000, 1_220_000), 300_000
    core = (margin, margin)
    keep = int(KEEPOUT_SHARE * height)
    keep_sites = math.ceil(keep / site)
    sram = (core[0], core[1] + height - 64_360)
    halo_bottom = sram[1] - int(HALO_UM * 1000)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN selftest ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]

    # Rows, cut at the halo and the keep-out
    rows = []
    for index in range(count_rows):
        y = core[1] + index * row_height
        if y + row_height > halo_bottom and index != count_rows - 1:
            continue
        sites = columns - keep_sites if y < core[1] + keep else columns
        if index == count_rows - 1:
            sites = 1   # the top row keeps the core's outline: one site right of the SRAM
            lines.append(f"ROW ROW_{index} CoreSite {core[0] + width - site} {y} N DO 1 BY 1 STEP {site} 0 ;")
            continue
        rows.append((core[0], y, sites))
        drawn = columns if fault == "keepout_rows" else sites
        lines.append(f"ROW ROW_{index} CoreSite {core[0]} {y} {'FS' if index % 2 else 'N'} DO {drawn} BY 1 STEP {site} 0 ;")

    # Flops row by row up to the target utilization
    free = width * height / 1e6 - (width / 1000) * (64.36 + HALO_UM) - (keep / 1000) ** 2
    wanted, area, components = TARGET_UTILIZATION_PCT / 100 * free, 0.0, []
    for x, y, sites in rows:
        cursor = x
        while area < wanted and cursor + 18_240 <= x + sites * site:
            plain = fault == "scan/flops" and not components
            components.append((f"u_logic/flop_{len(components)}", "sg13g2_dfrbp_1" if plain else "sg13g2_sdfrbp_1", cursor, y, "N"))
            cursor += 18_240
            area += 18.24 * 3.78
    if fault == "scan/sync_end":
        last = len(components[0::SCAN_CHAINS]) * SCAN_CHAINS - SCAN_CHAINS
        components[last] = ("u_reset.stage[0]", *components[last][1:])
    flops = [name for name, *_ in components]
    components.append(("u_sram", "RM_IHPSG13_1P_64x64_c2_bm_bist", sram[0], sram[1], "W" if fault == "macros" else "FS"))
    if fault == "keepout_cells":
        components.append(("u_stray", "sg13g2_inv_1", core[0] + width - 20_000, core[1] + 10_000, "N"))
    if fault == "halos":
        components.append(("u_near_sram", "sg13g2_inv_1", sram[0] + 100_000, sram[1] - 20_000, "N"))

    # Pads and their ports
    pads = [("u_pad_clk", "sg13g2_IOPadIn", 220_000, die[1] - 180_000, "S", "clk", "INPUT"),
            ("u_pad_in_clk", "sg13g2_IOPadIn", 0, 600_000, "E", "in_clk", "INPUT"),
            ("u_pad_out_clk", "sg13g2_IOPadOut16mA", die[0] - 180_000, 600_000, "W", "out_clk", "OUTPUT"),
            ("u_pad_vdd", "sg13g2_IOPadVdd", 600_000, 0, "N", None, None),
            ("u_pad_vss", "sg13g2_IOPadVss", 800_000, 0, "N", None, None)]
    if fault == "pins":
        pads[1] = ("u_pad_in_clk", "sg13g2_IOPadIn", 400_000, 0, "N", "in_clk", "INPUT")
    for index in range(SCAN_CHAINS):
        pads.append((f"u_pad_scan_in_{index}", "sg13g2_IOPadIn", 320_000 + 80_000 * index, die[1] - 180_000, "S", f"scan_in[{index}]", "INPUT"))
        pads.append((f"u_pad_scan_out_{index}", "sg13g2_IOPadOut16mA", 640_000 + 80_000 * index, die[1] - 180_000, "S", f"scan_out[{index}]", "OUTPUT"))
    body = [f"- {name} {master} + PLACED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in components]
    body += [f"- {name} {master} + FIXED ( {x} {y} ) {orient} ;" for name, master, x, y, orient, _, _ in pads]
    lines += [f"COMPONENTS {len(body)} ;", *body, "END COMPONENTS"]
    pins = []
    for name, master, x, y, orient, port, direction in pads:
        if port:
            spot = {"S": (x + 40_000, y + 170_000), "N": (x + 40_000, y + 10_000), "E": (x + 10_000, y + 40_000), "W": (x + 170_000, y + 40_000)}[orient]
            pins.append(f"- {port} + NET {port} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( {spot[0]} {spot[1]} ) N ;")
    lines += [f"PINS {len(pins)} ;", *pins, "END PINS"]

    # One stripe, and one signal net
    stripe = f"- VDD ( * VDD ) + USE POWER + ROUTED TopMetal1 2000 + SHAPE STRIPE ( {core[0] + 100_000} {core[1]} ) ( * {core[1] + height} )"
    stripe += f" NEW TopMetal2 10000 + SHAPE RING ( {core[0] - 20_000} {core[1] - 20_000} ) ( {core[0] + width + 20_000} * )"
    if fault == "keepout_stripes":
        stripe += f" NEW TopMetal1 2000 + SHAPE STRIPE ( {core[0] + width - 50_000} {core[1]} ) ( * {core[1] + height} )"
    ground = f"- VSS ( * VSS ) + USE GROUND + ROUTED TopMetal2 10000 + SHAPE RING ( {core[0] - 40_000} {core[1] - 40_000} ) ( {core[0] + width + 40_000} * ) ;"
    lines += ["SPECIALNETS 2 ;", stripe + " ;", ground, "END SPECIALNETS"]
    layer = "TopMetal1" if fault == "layers" else "Metal3"
    y_route = core[1] + 20_000 if fault == "keepout_routing" else core[1] + 300_000
    nets = [f"- {port} ( PIN {port} ) ( {name} pad ) + USE SIGNAL ;" for name, _, _, _, _, port, _ in pads if port]

    # Scan chains, flop by flop from each scan_in pad to its scan_out pad
    for index in range(SCAN_CHAINS):
        chain = flops[index::SCAN_CHAINS]
        if fault == "scan/chains" and index == 1:
            chain = chain[:len(chain) // 2] + chain[len(chain) // 2 + 1:]
        sources = [(f"u_pad_scan_in_{index}", "p2c")] + [(flop, "Q") for flop in chain]
        sinks = [(flop, "SCD") for flop in chain] + [(f"u_pad_scan_out_{index}", "c2p")]
        for link, (source, sink) in enumerate(zip(sources, sinks)):
            nets.append(f"- scan_{index}_{link} ( {source[0]} {source[1]} ) ( {sink[0]} {sink[1]} ) + USE SIGNAL ;")
    nets.append(f"- n_route ( u_logic/flop_0 D ) ( u_logic/flop_4 D ) + USE SIGNAL + ROUTED Metal2 ( {core[0] + 10_000} {core[1] + 1000} ) ( * {y_route} ) Via2_YX"
                f" NEW {layer} ( {core[0] + 10_000} {y_route} ) ( {core[0] + 790_000} * ) ;")
    lines += [f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_test_signoff(path, fault=None):
    x = 540.0 if fault == "power/sources" else 640.0
    Path(path).write_text(f'[power]\nsources.VDD = [["TopMetal2", {x}, 280.0]]\nsources.VSS = [["TopMetal2", 840.0, 260.0]]\n')


def write_test_settings(path, fault=None):
    halo = "20 20" if fault == "settings/halos" else "40 40"
    top = "Metal1-TopMetal1" if fault == "settings/layers" else "Metal1-Metal5"
    Path(path).write_text(f"set_routing_layers -signal {top}\nexport MACRO_PLACE_HALO = {halo}\n")


def self_test(work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    faults = {"keepout_cells": "keepout/cells", "keepout_rows": "keepout/rows", "keepout_stripes": "keepout/stripes",
              "keepout_routing": "keepout/routing", "pins": "pins", "macros": "macros", "halos": "halos",
              "layers": "layers/routing", "settings/halos": "settings/halos", "settings/layers": "settings/layers",
              "scan/flops": "scan/flops", "scan/chains": "scan/chains", "scan/sync_end": "scan/chains",
              "power/sources": "power/sources"}
    outcome = []
    for fault in [None, *faults]:
        stem = (fault or "clean").replace("/", "_")
        def_path, settings_path = work / f"{stem}.def", work / f"{stem}.settings.tcl"
        write_test_def(def_path, fault)
        write_test_settings(settings_path, fault)
        signoff_path = work / f"{stem}.signoff.toml"
        write_test_signoff(signoff_path, fault)
        args = argparse.Namespace(def_file=str(def_path), settings=[str(settings_path)], stage="routed", final_outline=True,
                                  chains=SCAN_CHAINS, signoff=str(signoff_path))
        report = Report(quiet=True)
        run(args, pdk_lefs(), report)
        if fault is None:
            good = not report.failed
            outcome.append((good, "clean floorplan passes every rule" if good else "clean floorplan fails: " + "; ".join(l for l in report.lines if l.startswith("FAIL"))))
        else:
            good = faults[fault] in report.failed
            outcome.append((good, f"{fault} fails {faults[fault]}" + ("" if good else f", but the failures were {report.failed or 'none'}")))
    for good, text in outcome:
        print(f"{'PASS' if good else 'FAIL'} self-test: {text}")
    passed = sum(good for good, _ in outcome)
    print(f"{passed} passed, {len(outcome) - passed} failed")
    return passed == len(outcome)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, after the kit's")
    parser.add_argument("--settings", action="append", default=[], help="the flow's settings (make or Tcl), one or more")
    parser.add_argument("--stage", choices=["floorplan", "placed", "routed"], default="placed")
    parser.add_argument("--final-outline", action="store_true", help="hold utilization to its target, not only report it")
    parser.add_argument("--signoff", help="sign-off configuration whose power.sources are held to the supply pads")
    parser.add_argument("--chains", type=int, default=0, help=f"trace this many scan chains ({SCAN_CHAINS} once stitched)")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/constraints/floorplan_selftest")
    args = parser.parse_args()
    if args.self_test:
        ok = self_test(args.work)
        print("FLOORPLAN SELF-TEST " + ("PASS" if ok else "FAIL"))
        return 0 if ok else 1
    report = Report()
    try:
        run(args, pdk_lefs() + args.lef, report)
    except Exception as error:  # An unread input fails the check, never passes it
        report.result("inputs", False, f"{type(error).__name__}: {error}")
    ok = not report.failed
    print("FLOORPLAN " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
