#!/usr/bin/env python3
"""Spare cell check of timpani on a placed DEF; --self-test removes one cluster from a copy of the DEF, and the copy must fail.
With --used, the spares that a metal-only change took are no longer spares; the self-test then also feeds
the check a list without two of them and a list with one free spare added, and both must fail."""

import argparse
import math
import os
import re
import shutil
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_SHARE = 0.02
REACH_UM = 100.0
GATES_IN_REACH = 8
FLOPS_IN_REACH = 1
INDEX_MUX2 = 6
MAX_PITCH_UM = 140.0
HALO_UM = 40.0
KEEPOUT_SHARE = 0.2
TIE_FANOUT = 8
NEAREST_FLOPS = 3

# One cluster: two nand2, two nor2, one inv, one mux2, one a21oi, one xor2 and a scan flop, all at the smallest drive
CLUSTER = Counter({"sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 1, "sg13g2_mux2_1": 1,
                   "sg13g2_a21oi_1": 1, "sg13g2_xor2_1": 1, "sg13g2_sdfrbp_1": 1})
TIES = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE_FLOP = "sg13g2_sdfrbp_1"

# Registers of the blend index stage: the saturated sum, the kept centre term and the index
INDEX_STAGE = re.compile(r"^u_datapath\.u_motion\.(sum|centre_ge8|centre_low|index)\\?[\[$]")

# Cells without logic, which count neither as instances nor as cells that need spares
PHYSICAL = re.compile(r"^(sg13g2_(fill|decap|antennanp|Filler|Corner)|bondpad)")
CLOCK_BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_INVERTERS = re.compile(r"^sg13g2_inv_")
INVERTING_GATES = re.compile(r"^sg13g2_(nand|nor)\d")
CLUSTER_NAME = re.compile(r"^(spare_\d+)_")


def platform_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    lefs = sorted(str(path) for path in folder.glob("*.lef") if path.name != "sg13g2_tech.lef")
    if not lefs:
        raise SystemExit(f"check_spares: no LEF in {folder}")
    return lefs


class Lef:
    """Class, size and pin directions of each master."""

    def __init__(self, paths):
        self.masters = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            head = words[0].upper()
            if head == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                self.masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif head == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).upper()
            elif head == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif head == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif head == "DIRECTION" and pin:
                master["pins"][pin] = words[1].upper()
            elif head == "USE" and pin and words[1].upper() in ("POWER", "GROUND"):
                master["pins"][pin] = words[1].upper()
            elif head == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None


class Def:
    """Components, pins, rows and nets of a DEF, with a driver for each net."""

    def __init__(self, path, lef):
        self.lef = lef
        self.units = 1000.0
        self.core = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "ROW":
                    self.row(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                self.component(statement)
            elif section == "PINS":
                self.pin(statement)
            elif section in ("NETS", "SPECIALNETS"):
                self.net(statement)
            statement = []
        if not self.components or not self.nets:
            raise ValueError("the DEF holds no components or no nets")

    def row(self, words):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count_x, step_x = int(words[7]), float(words[11]) / self.units
        height = self.lef.masters["sg13g2_inv_1"]["size"][1]
        self.rows.append((x, y, x + count_x * step_x, y + height))

    def component(self, words):
        name, master = words[1], words[2]
        if master not in self.lef.masters:
            raise ValueError(f"component {name} has master {master}, which no LEF holds")
        entry = {"master": master, "placed": False, "x": 0.0, "y": 0.0}
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                index = words.index(key)
                entry.update(placed=True, x=float(words[index + 2]) / self.units, y=float(words[index + 3]) / self.units,
                             orient=words[index + 5])
        width, height = self.lef.masters[master]["size"]
        if entry.get("orient", "N") in ("E", "W", "FE", "FW"):
            width, height = height, width
        entry["box"] = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
        entry["centre"] = (entry["x"] + width / 2, entry["y"] + height / 2)
        self.components[name] = entry

    def pin(self, words):
        net = words[words.index("NET") + 1] if "NET" in words else None
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        self.pins[words[1]] = {"net": net, "direction": direction}

    def net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            self.net_of[(words[index + 1], words[index + 2])] = name
            index += 4
        self.nets[name] = connections

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return self.lef.masters[self.components[inst]["master"]]["pins"].get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def master(self, inst):
        return self.components[inst]["master"] if inst in self.components else ""


class Report:
    def __init__(self, quiet=False):
        self.quiet = quiet
        self.failed = []

    def result(self, rule, passed, text):
        if not passed:
            self.failed.append(rule)
        if not self.quiet:
            print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")

    def figure(self, name, value):
        if not self.quiet:
            print(f"FIGURE {name} {value}")


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def pad_core_net(design, port):
    """Core-side net of the pad on a port: p2c of an input pad, c2p of an output pad."""
    net = design.pins.get(port, {}).get("net")
    for inst, pin in design.nets.get(net, []):
        if design.master(inst).startswith("sg13g2_IOPad") and pin == "pad":
            for core_pin in ("p2c", "c2p"):
                if (inst, core_pin) in design.net_of:
                    return inst, design.net_of[(inst, core_pin)]
    return None, None


def input_pins(design, inst):
    return [pin for pin, direction in design.lef.masters[design.master(inst)]["pins"].items() if direction == "INPUT"]


def tied_input(design, inst):
    """The one net on all inputs of a cell, or None."""
    nets = {design.net_of.get((inst, pin)) for pin in input_pins(design, inst)}
    return nets.pop() if len(nets) == 1 else None


def clock_root(design, net, tied_gates=False):
    """Walks back through buffers and inverters to a pad: (pad, inverted), or (None, why). With
    tied_gates, a NAND or NOR gate whose inputs all sit on one net counts as an inverter, as in the
    delay chain of spare gates behind the scan_en pad."""
    inverted = False
    for _ in range(64):
        driver = design.driver(net)
        if driver is None:
            return None, f"net {net} has no driver"
        inst, _pin = driver
        master = design.master(inst)
        if master.startswith("sg13g2_IOPad"):
            return inst, inverted
        if tied_gates and INVERTING_GATES.match(master):
            net = tied_input(design, inst)
            if net is None:
                return None, f"it passes {inst} ({master}), whose inputs are not on one net"
            inverted = not inverted
            continue
        if CLOCK_INVERTERS.match(master):
            inverted = not inverted
        elif not CLOCK_BUFFERS.match(master):
            return None, f"it passes {inst} ({master})"
        net = design.net_of.get((inst, "A"))
        if net is None:
            return None, f"{inst} has no input"
    return None, "the clock path is deeper than 64 cells"


def clusters_of(design):
    clusters = defaultdict(list)
    for name in design.components:
        found = CLUSTER_NAME.match(name)
        if found:
            clusters[found.group(1)].append(name)
    return clusters


def spare_cells(design):
    return [name for name in design.components if name.startswith("spare_")]


def check_count(design, report, spares):
    logic = [name for name, entry in design.components.items() if not PHYSICAL.match(entry["master"])]
    counted = [name for name in spares if design.master(name) not in TIES]
    share = len(counted) / len(logic)
    report.figure("spare_instances", len(counted))
    report.figure("spare_share_pct", f"{100 * share:.2f}")
    report.result("spares/count", share >= SPARE_SHARE,
                  f"{len(counted)} spare gates and flops are {100 * share:.2f}% of {len(logic)} instances "
                  f"(at least {100 * SPARE_SHARE:.0f}%)")


def check_clusters(design, report, clusters):
    problems = []
    for cluster, names in sorted(clusters.items()):
        contents = Counter(design.master(name) for name in names if design.master(name) not in TIES)
        if contents != CLUSTER:
            missing = CLUSTER - contents
            extra = contents - CLUSTER
            problems.append(f"{cluster} lacks {dict(missing)} and has {dict(extra)} beyond the cluster")
        unplaced = [name for name in names if not design.components[name]["placed"]]
        if unplaced:
            problems.append(f"{cluster} has unplaced cells such as {unplaced[0]}")
    report.figure("spare_clusters", len(clusters))
    report.result("spares/clusters", bool(clusters) and not problems,
                  f"{len(clusters)} clusters of 8 gates and a flop" if clusters and not problems
                  else "; ".join(problems[:5]) or "no cluster found")


def check_area(design, report, spares, clusters):
    """Spares stay out of halos and the keep-out, sit on a grid of the largest pitch, and are denser in the east strip."""
    macros = [entry["box"] for entry in design.components.values()
              if design.lef.masters[entry["master"]]["class"].startswith("BLOCK")]
    rows = design.rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    side = min(core[2] - core[0], core[3] - core[1]) * KEEPOUT_SHARE
    keepout = (core[2] - side, core[1], core[2], core[1] + side)
    forbidden = [(box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM) for box in macros] + [keepout]
    inside = []
    for name in spares:
        x, y = design.components[name]["centre"]
        if any(box[0] < x < box[2] and box[1] < y < box[3] for box in forbidden):
            inside.append(name)
    report.result("spares/placement", not inside,
                  "no spare cell in a halo or the keep-out" if not inside
                  else f"{len(inside)} spare cells in a halo or the keep-out, such as {inside[0]}")

    # Largest empty square: every row point within half a diagonal of the pitch from a cluster
    centres = [cluster_centre(design, names) for names in clusters.values()]
    reach = MAX_PITCH_UM / math.sqrt(2)
    bins = binned(centres, reach)
    worst = 0.0
    for x0, y0, x1, y1 in rows[::3]:
        x = x0 + 5.0
        while x < x1:
            point = (x, (y0 + y1) / 2)
            worst = max(worst, nearest(bins, point, reach))
            x += 10.0
    report.figure("spare_grid_worst_um", f"{worst:.1f}")
    report.result("spares/grid", worst <= reach,
                  f"every row point lies within {worst:.1f} um of a cluster (a {MAX_PITCH_UM:.0f} um grid gives {reach:.1f})")

    # Density east of the memories against the rest, per mm2 of rows
    east_edge = max(box[2] for box in macros) if macros else core[2]
    row_area = {"east": 0.0, "rest": 0.0}
    for x0, y0, x1, y1 in rows:
        east = max(0.0, x1 - max(x0, east_edge))
        row_area["east"] += east * (y1 - y0)
        row_area["rest"] += (x1 - x0 - east) * (y1 - y0)
    count = Counter("east" if centre[0] >= east_edge else "rest" for centre in centres)
    density = {side: count[side] / (row_area[side] / 1e6) if row_area[side] else 0.0 for side in row_area}
    report.figure("spare_clusters_per_mm2_east", f"{density['east']:.1f}")
    report.figure("spare_clusters_per_mm2_rest", f"{density['rest']:.1f}")
    report.result("spares/east_strip", density["east"] > density["rest"],
                  f"{count['east']} clusters east of the memories at {density['east']:.1f} per mm2 of rows, "
                  f"{count['rest']} elsewhere at {density['rest']:.1f}")


def cluster_centre(design, names):
    points = [design.components[name]["centre"] for name in names]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def binned(points, size):
    bins = defaultdict(list)
    for point in points:
        bins[(int(point[0] // size), int(point[1] // size))].append(point)
    return bins, size


def nearest(bins_and_size, point, limit):
    bins, size = bins_and_size
    key = (int(point[0] // size), int(point[1] // size))
    best = math.inf
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for other in bins.get((key[0] + dx, key[1] + dy), []):
                best = min(best, distance(point, other))
    return best if best <= limit else max(best, limit + 1e-3)


def check_reach(design, report, spares, wanted_gates=GATES_IN_REACH):
    """Every standard cell has eight spare gates (or wanted_gates) and a spare flop within the reach, centre to centre."""
    gates = [design.components[n]["centre"] for n in spares if design.master(n) not in TIES and design.master(n) != SPARE_FLOP]
    flops = [design.components[n]["centre"] for n in spares if design.master(n) == SPARE_FLOP]
    gate_bins = binned(gates, REACH_UM)[0]
    flop_bins = binned(flops, REACH_UM)[0]
    spare_set = set(spares)
    short = []
    cells = 0
    fewest = math.inf
    for name, entry in design.components.items():
        master = design.lef.masters[entry["master"]]
        if name in spare_set or not master["class"].startswith("CORE") or PHYSICAL.match(entry["master"]):
            continue
        cells += 1
        centre = entry["centre"]
        key = (int(centre[0] // REACH_UM), int(centre[1] // REACH_UM))
        near_gates = near_flops = 0
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                cell_key = (key[0] + dx, key[1] + dy)
                near_gates += sum(1 for p in gate_bins.get(cell_key, []) if distance(p, centre) <= REACH_UM)
                near_flops += sum(1 for p in flop_bins.get(cell_key, []) if distance(p, centre) <= REACH_UM)
        fewest = min(fewest, near_gates)
        if near_gates < wanted_gates or near_flops < FLOPS_IN_REACH:
            short.append(f"{name} at ({centre[0]:.0f}, {centre[1]:.0f}) um has {near_gates} gates and {near_flops} flops")
    report.figure("spare_gates_in_reach_min", fewest if cells else 0)
    report.result("spares/reach", cells > 0 and not short,
                  f"every one of {cells} standard cells has {wanted_gates} spare gates and {FLOPS_IN_REACH} spare flop "
                  f"within {REACH_UM:.0f} um" if cells and not short
                  else f"{len(short)} of {cells} cells fall short: " + "; ".join(short[:3]))


def check_index_stage(design, report, spares):
    registers = [name for name in design.components if INDEX_STAGE.match(name)
                 and design.master(name).startswith("sg13g2_sdf")]
    if len(registers) < 5:
        report.result("spares/index_mux2", False, f"found {len(registers)} registers of the blend index stage")
        return
    centre = cluster_centre(design, registers)
    spread = max(distance(centre, design.components[name]["centre"]) for name in registers)
    muxes = [n for n in spares if design.master(n) == "sg13g2_mux2_1"
             and distance(design.components[n]["centre"], centre) <= REACH_UM]
    report.figure("index_stage_mux2", len(muxes))
    report.result("spares/index_mux2", len(muxes) >= INDEX_MUX2,
                  f"{len(muxes)} spare mux2 within {REACH_UM:.0f} um of the blend index stage at "
                  f"({centre[0]:.0f}, {centre[1]:.0f}) um, whose {len(registers)} registers lie within {spread:.0f} um of it")


def check_ties(design, report, spares):
    problems = []
    for name in spares:
        master = design.master(name)
        if master in TIES or master == SPARE_FLOP:
            continue
        for pin, direction in design.lef.masters[master]["pins"].items():
            net = design.net_of.get((name, pin))
            if direction == "INPUT":
                driver = design.driver(net) if net else None
                if driver is None or design.master(driver[0]) not in TIES:
                    problems.append(f"{name}/{pin} is not tied")
            elif direction == "OUTPUT" and net and design.loads(net):
                problems.append(f"{name}/{pin} drives {design.loads(net)[0][0]}")
    for name in spares:
        if design.master(name) in TIES:
            net = design.net_of.get((name, "L_LO" if design.master(name) == "sg13g2_tielo" else "L_HI"))
            loads = design.loads(net) if net else []
            if not loads or len(loads) > TIE_FANOUT:
                problems.append(f"{name} drives {len(loads)} pins")
    report.result("spares/ties", not problems,
                  "every spare gate input is tied and every output is free" if not problems
                  else f"{len(problems)} faults: " + "; ".join(problems[:4]))


def scan_loads(design, net, out_pads):
    """Scan inputs and scan_out pads that a net reaches, through the buffers and inverter pairs of repair."""
    found = []
    todo = [net]
    while todo:
        for inst, pin in design.loads(todo.pop()):
            master = design.master(inst)
            if pin == "SCD" and master.startswith("sg13g2_sdf") or pin == "c2p" and inst in out_pads:
                found.append((inst, pin))
            elif pin == "A" and (CLOCK_BUFFERS.match(master) or CLOCK_INVERTERS.match(master)):
                output = design.net_of.get((inst, "X" if CLOCK_BUFFERS.match(master) else "Y"))
                if output:
                    todo.append(output)
    return found


def terminal_loads(design, net):
    """Pins that a net reaches beyond buffers and inverters."""
    found = []
    todo = [net] if net else []
    while todo:
        for inst, pin in design.loads(todo.pop()):
            master = design.master(inst)
            output = design.net_of.get((inst, "X" if CLOCK_BUFFERS.match(master) else "Y"))
            if pin == "A" and output and (CLOCK_BUFFERS.match(master) or CLOCK_INVERTERS.match(master)):
                todo.append(output)
            else:
                found.append((inst, pin))
    return found


def trace_chains(design, chains):
    """Flops of each chain from scan_in[i] to scan_out[i], or a fault."""
    found = {}
    out_pads = {pad_core_net(design, f"scan_out[{index}]")[0] for index in range(chains)}
    for index in range(chains):
        pad, net = pad_core_net(design, f"scan_in[{index}]")
        out_pad, _ = pad_core_net(design, f"scan_out[{index}]")
        order = []
        while True:
            nexts = scan_loads(design, net, out_pads)
            if len(nexts) != 1:
                found[index] = f"net {net} of chain {index} feeds {len(nexts)} scan inputs"
                break
            inst, pin = nexts[0]
            if pin == "c2p":
                found[index] = order if inst == out_pad else f"chain {index} ends at {inst}"
                break
            if inst in order or len(order) > 100000:
                found[index] = f"chain {index} loops at {inst}"
                break
            order.append(inst)
            net = design.net_of.get((inst, "Q"))
    return found


def check_flops(design, report, spares, chains):
    problems = []
    _, clock_net = pad_core_net(design, "clk")
    clock_pad, _ = pad_core_net(design, "clk")
    enable_pad, _ = pad_core_net(design, "scan_en")
    traced = trace_chains(design, chains)
    position = {}
    for index, order in traced.items():
        if isinstance(order, str):
            problems.append(order)
            continue
        for place, inst in enumerate(order):
            position[inst] = (index, place)
    lengths = [len(order) for order in traced.values() if not isinstance(order, str)]
    worst_neighbour = 0.0
    for name in (n for n in spares if design.master(n) == SPARE_FLOP):
        for pin, wanted in (("D", "sg13g2_tielo"), ("RESET_B", "sg13g2_tiehi")):
            driver = design.driver(design.net_of.get((name, pin)))
            if driver is None or design.master(driver[0]) != wanted:
                problems.append(f"{name}/{pin} is not on {wanted}")
        root, inverted = clock_root(design, design.net_of.get((name, "CLK")))
        if root != clock_pad or inverted:
            problems.append(f"{name} is not on a plain clk leaf: {inverted if root is None else 'inverted'}")
        out_pads = {pad_core_net(design, f"scan_out[{index}]")[0] for index in range(chains)}
        loads = terminal_loads(design, design.net_of.get((name, "Q")))
        if len(loads) != 1 or not (loads[0][1] == "SCD" or loads[0][0] in out_pads):
            problems.append(f"{name}/Q drives {len(loads)} pins beyond buffers, such as {loads[0] if loads else None}, "
                            "where only the next scan input belongs")
        enable, _ = clock_root(design, design.net_of.get((name, "SCE")), tied_gates=True)
        if enable != enable_pad:
            problems.append(f"{name}/SCE is not on scan_en")
        if name not in position:
            problems.append(f"{name} is on no scan chain")
            continue
        index, place = position[name]
        neighbours = [traced[index][p] for p in (place - 1, place + 1) if 0 <= p < len(traced[index])]
        centre = design.components[name]["centre"]
        gap = min((distance(centre, design.components[n]["centre"]) for n in neighbours), default=math.inf)
        worst_neighbour = max(worst_neighbour, gap)
        nearest_flops = sorted((distance(centre, design.components[n]["centre"]), n) for n in position
                               if not n.startswith("spare_"))[:NEAREST_FLOPS]
        if gap > REACH_UM and all(position[n][0] != index for _, n in nearest_flops):
            problems.append(f"{name} is {gap:.0f} um from its chain neighbours, on chain {index}, which holds none of "
                            f"the {NEAREST_FLOPS} flops nearest to it")
    if lengths:
        report.figure("scan_chain_lengths", " ".join(map(str, lengths)))
    report.figure("spare_flop_chain_gap_um", f"{worst_neighbour:.1f}")
    report.result("spares/flops", not problems,
                  f"every spare flop has D and RESET_B tied, a plain clk leaf and scan_en, and a chain neighbour within "
                  f"{REACH_UM:.0f} um or the chain of one of its {NEAREST_FLOPS} nearest flops (farthest neighbour "
                  f"{worst_neighbour:.1f} um)" if not problems else f"{len(problems)} faults: " + "; ".join(problems[:4]))


def read_used(path):
    """Instances of a list of used spares, a tab-separated table with an instance column, and their masters."""
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines:
        raise ValueError(f"{path} is empty")
    header = lines[0].split("\t")
    if "instance" not in header:
        raise ValueError(f"{path} has no instance column in its header")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
        entry = dict(zip(header, fields))
        if entry["instance"] in used:
            raise ValueError(f"{path} line {number} names {entry['instance']} again")
        used[entry["instance"]] = entry.get("master", "")
    if not used:
        raise ValueError(f"{path} names no instance")
    return used


def free_spare(design, name):
    """A spare gate is free while every input is on a tie and its output drives nothing; a spare flop
    while D and RESET_B are on their ties."""
    master = design.master(name)
    if master == SPARE_FLOP:
        for pin, tie in (("D", "sg13g2_tielo"), ("RESET_B", "sg13g2_tiehi")):
            driver = design.driver(design.net_of.get((name, pin)))
            if driver is None or design.master(driver[0]) != tie:
                return False
        return True
    for pin, direction in design.lef.masters[master]["pins"].items():
        net = design.net_of.get((name, pin))
        if direction == "INPUT":
            driver = design.driver(net) if net else None
            if driver is None or design.master(driver[0]) not in TIES:
                return False
        elif direction == "OUTPUT" and net and design.loads(net):
            return False
    return True


def check_used(design, report, used):
    """Every listed spare exists with its master and is connected, so the list belongs to this layout."""
    problems = []
    for name, master in sorted(used.items()):
        if name not in design.components or not name.startswith("spare_"):
            problems.append(f"{name} is no spare cell of the DEF")
        elif design.master(name) in TIES:
            problems.append(f"{name} is a tie cell")
        elif master and design.master(name) != master:
            problems.append(f"{name} is a {design.master(name)}, the list says {master}")
        elif free_spare(design, name):
            problems.append(f"{name} is still free in the DEF")
    report.figure("spare_used", len(used))
    report.result("spares/used", not problems,
                  f"the {len(used)} listed spares are connected and count as logic" if not problems
                  else f"{len(problems)} faults: " + "; ".join(problems[:4]))


def load(def_path):
    return Def(def_path, Lef(platform_lefs()))


def run(design, chains, quiet=False, used=None, wanted_gates=GATES_IN_REACH):
    report = Report(quiet)
    placed = spare_cells(design)
    clusters = clusters_of(design)
    if used is not None:
        check_used(design, report, used)
    # Used spares keep their place, so clusters and grid count them, and they join the logic in the rest
    spares = [name for name in placed if name not in (used or {})]
    check_count(design, report, spares)
    check_clusters(design, report, clusters)
    if clusters:
        check_area(design, report, placed, clusters)
    check_reach(design, report, spares, wanted_gates)
    check_index_stage(design, report, spares)
    check_ties(design, report, spares)
    check_flops(design, report, spares, chains)
    return report


def drop_cluster(def_path, copy_path, cluster):
    """Copy of the DEF without the cluster's components and their connections."""
    text = Path(def_path).read_text()
    prefix = re.escape(cluster) + "_"
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components, removed = re.subn(rf"^\s*- {prefix}\S+ \S+[^;]*;\n", "", text[start:end], flags=re.M)
    components = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed} ;", components.lstrip("\n"),
                        flags=re.M)
    text = text[:start] + "\n" + components + text[end:]
    text = re.sub(rf"\( {prefix}\S+ \S+ \)", "", text)
    Path(copy_path).write_text(text)
    return removed


def self_test(def_path, chains, work, used=None, wanted_gates=GATES_IN_REACH):
    """The cluster that most cells rely on alone is removed from a copy, and the check must fail on it."""
    design = load(def_path)
    clusters = clusters_of(design)
    if not clusters:
        print("self-test: the DEF holds no spare cluster")
        return 1
    centres = {name: cluster_centre(design, names) for name, names in clusters.items()}
    alone = Counter()
    for name, entry in design.components.items():
        if name.startswith("spare_") or not design.lef.masters[entry["master"]]["class"].startswith("CORE"):
            continue
        near = [cluster for cluster, centre in centres.items() if distance(centre, entry["centre"]) <= REACH_UM]
        if len(near) == 1:
            alone[near[0]] += 1
    cluster = alone.most_common(1)[0][0] if alone else sorted(clusters)[0]
    work.mkdir(parents=True, exist_ok=True)
    copy_path = work / "without_cluster.def"
    removed = drop_cluster(def_path, copy_path, cluster)
    report = run(load(copy_path), chains, quiet=True, used=used, wanted_gates=wanted_gates)
    print(f"self-test: {cluster} ({removed} cells, the only cluster within reach of {alone[cluster]} cells) "
          f"removed from a copy; failed: {', '.join(report.failed) or 'nothing'}")
    if "spares/reach" not in report.failed or "spares/flops" not in report.failed:
        print("self-test: FAIL, the check passed a DEF that lacks a cluster")
        return 1
    print("self-test: PASS, the check refused the copy")
    shutil.rmtree(work, ignore_errors=True)
    if enable_self_test(design, chains, used):
        return 1
    return used_self_test(design, chains, used) if used is not None else 0


def refuses(design, chains, used, change, items, fault):
    """Run the check on a changed design or list; True when every item named fails."""
    report = run(design, chains, quiet=True, used=used)
    print(f"self-test: {change}; failed: {', '.join(report.failed) or 'nothing'}")
    if not all(item in report.failed for item in items):
        print(f"self-test: FAIL, the check {fault}")
        return False
    return True


def enable_self_test(design, chains, used):
    """Where scan_en passes gates with tied inputs, moving one input of the first to a tie net must fail."""
    _, net = pad_core_net(design, "scan_en")
    gates = [inst for inst, _pin in design.loads(net) if INVERTING_GATES.match(design.master(inst))]
    if not gates:
        print("self-test: scan_en passes no gate with tied inputs in this DEF, so that rule was not tried")
        return 0
    gate = gates[0]
    pins = input_pins(design, gate)
    tie = next(name for name, connections in design.nets.items()
               if any(design.master(inst) in TIES for inst, _pin in connections))
    saved = design.net_of[(gate, pins[-1])]
    design.net_of[(gate, pins[-1])] = tie
    refused = refuses(design, chains, used, f"{gate}/{pins[-1]} moved from scan_en's chain to {tie}",
                      ["spares/flops"], "passed a scan enable through a gate of two signals")
    design.net_of[(gate, pins[-1])] = saved
    if not refused:
        return 1
    print("self-test: PASS, the check refused the moved input")
    return 0


def used_self_test(design, chains, used):
    """A list short of a used gate and the used flop, and a list with a free spare added, must both fail."""
    gates = sorted(name for name in used if design.master(name) != SPARE_FLOP)
    flops = sorted(name for name in used if design.master(name) == SPARE_FLOP)
    if not gates or not flops:
        print("self-test: FAIL, the list of used spares needs a gate and a flop to be tested")
        return 1
    short = {name: master for name, master in used.items() if name not in (gates[0], flops[0])}
    if not refuses(design, chains, short, f"{gates[0]} and {flops[0]} left off the used list",
                   ["spares/ties", "spares/flops"], "passed a used gate or flop as a spare"):
        return 1
    free = next((name for name in sorted(spare_cells(design))
                 if name not in used and design.master(name) not in TIES and free_spare(design, name)), None)
    if free is None:
        print("self-test: FAIL, no free spare is left to add to the list")
        return 1
    extra = dict(used, **{free: design.master(free)})
    if not refuses(design, chains, extra, f"free {free} added to the used list",
                   ["spares/used"], "took a list that names a free spare"):
        return 1
    print("self-test: PASS, the check refused both lists")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--chains", type=int, default=4, help="scan chains to trace")
    parser.add_argument("--self-test", metavar="WORK", help="remove a cluster from a copy of the DEF in WORK and expect a failure")
    parser.add_argument("--used", metavar="TSV", help="spares taken by a metal-only change, one instance a line")
    parser.add_argument("--gates-in-reach", type=int, default=GATES_IN_REACH,
                        help=f"spare gates that every cell must have within {REACH_UM:.0f} um (B0 asks for 9)")
    args = parser.parse_args()
    if not Path(args.def_path).is_file():
        print(f"check_spares: FAIL, no DEF at {args.def_path}")
        return 1
    if args.used and not Path(args.used).is_file():
        print(f"check_spares: FAIL, no list of used spares at {args.used}")
        return 1
    try:
        used = read_used(args.used) if args.used else None
        if args.self_test:
            return self_test(args.def_path, args.chains, Path(args.self_test), used, args.gates_in_reach)
        report = run(load(args.def_path), args.chains, used=used, wanted_gates=args.gates_in_reach)
    except (ValueError, KeyError, IndexError) as error:
        print(f"check_spares: FAIL, cannot read {args.def_path}{' or ' + args.used if args.used else ''}: {error!r}")
        return 1
    print(f"spares: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
