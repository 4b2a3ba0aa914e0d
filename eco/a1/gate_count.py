#!/usr/bin/env python3
"""Spare cells that a metal-only change put to use, by change, from the DEF before and after it."""

import argparse
import re
import sys
from collections import Counter, defaultdict

MAX_GATES = 30
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
# Pins of a spare flop that the chains and the clock tree use in both layouts
CHAIN_PINS = {"CLK", "SCD", "SCE", "Q"}
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def read_def(path):
    """Cells with master and place, and each spare pin's net."""
    cells = {}
    pins = defaultdict(dict)
    section = None
    record = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif section == "nets":
                record += line
                if not line.rstrip().endswith(";"):
                    continue
                head = re.match(r"\s*- (\S+)", record)
                if head:
                    net = head.group(1)
                    connections = record.split("+", 1)[0]
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
                        if SPARE.match(inst):
                            pins[inst][pin] = net
                record = ""
    if not cells:
        raise SystemExit(f"gate_count: no components in {path}")
    return cells, pins


def used_spares(cells, pins):
    """Spares with a pin off its tie net or an output in use."""
    tie_nets = set()
    for inst, connections in pins.items():
        if TIE.match(cells.get(inst, ("",))[0]):
            tie_nets.update(connections.values())
    used = {}
    for name, (master, *_rest) in cells.items():
        if not SPARE.match(name) or TIE.match(master):
            continue
        connections = pins.get(name, {})
        for pin, net in connections.items():
            if pin in CHAIN_PINS and "sdf" in master:
                continue
            if pin in OUTPUTS or net not in tie_nets:
                used[name] = master
                break
    return used


def read_listing(path):
    """Rows of the change script's list of used spares, below its header line."""
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    header = ["change", "signal", "instance", "master", "x_um", "y_um"]
    if not rows or rows[0] != header:
        raise SystemExit(f"gate_count: {path} has no header line")
    for row in rows[1:]:
        if len(row) != len(header):
            raise SystemExit(f"gate_count: unparsed line in {path}: {row}")
    return rows[1:]


def compare(before_path, after_path, listing_path, out, max_gates=MAX_GATES, merge=False, earlier_path=None):
    before_cells, before_pins = read_def(before_path)
    after_cells, after_pins = read_def(after_path)
    faults = []

    # Cells: none added, removed, resized or moved
    for name in sorted(set(before_cells) | set(after_cells)):
        if before_cells.get(name) != after_cells.get(name):
            faults.append(f"cell {name}: {before_cells.get(name)} before, {after_cells.get(name)} after")

    # Spares in use, against the change script's list
    rows = read_listing(listing_path)
    listed = {instance: ("all" if merge else change, signal, master)
              for change, signal, instance, master, _x, _y in rows}
    earlier_used = {row[2] for row in read_listing(earlier_path)} if earlier_path else set()
    before_used = used_spares(before_cells, before_pins)
    after_used = {name: master for name, master in used_spares(after_cells, after_pins).items()
                  if name not in earlier_used}
    for name in sorted(set(before_used) - earlier_used):
        faults.append(f"spare {name} is in use before the change")
    for name in sorted(earlier_used - set(before_used)):
        faults.append(f"spare {name} of an earlier stepping is not in use before the change")
    for name in sorted(set(after_used) - set(listed)):
        faults.append(f"spare {name} is in use but not listed")
    for name in sorted(set(listed) - set(after_used)):
        faults.append(f"spare {name} is listed for {listed[name][1]} but still tied")
    for name, (change, signal, master) in listed.items():
        if after_cells.get(name, ("",))[0] != master:
            faults.append(f"spare {name} is listed as {master}, the layout has {after_cells.get(name, ('none',))[0]}")

    by_change = defaultdict(Counter)
    for name, (change, signal, master) in listed.items():
        by_change[change][master] += 1
    out.write(f"{'change':18s} {'gates':>5s} {'flops':>5s}  cells\n")
    for change in sorted(by_change):
        counts = by_change[change]
        flops = sum(count for master, count in counts.items() if "df" in master)
        gates = sum(counts.values()) - flops
        detail = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
        out.write(f"{change:18s} {gates:5d} {flops:5d}  {detail}\n")
        out.write(f"FIGURE eco_gates_{change} {gates}\n")
        if gates > max_gates:
            faults.append(f"{change} takes {gates} gates, more than {max_gates}")
    out.write(f"\n{'change':18s} {'signal':14s} {'instance':22s} {'master':16s} {'x_um':>9s} {'y_um':>9s}\n")
    for row in rows:
        out.write(f"{row[0]:18s} {row[1]:14s} {row[2]:22s} {row[3]:16s} {row[4]:>9s} {row[5]:>9s}\n")
    spare_total = sum(1 for name, cell in after_cells.items() if SPARE.match(name) and not TIE.match(cell[0]))
    out.write(f"FIGURE eco_spares_left {spare_total - len(after_used) - len(earlier_used)}\n")
    for fault in faults[:40]:
        out.write(f"FAIL {fault}\n")
    if len(faults) > 40:
        out.write(f"FAIL ... and {len(faults) - 40} more\n")
    out.write("gate_count: " + ("FAIL" if faults else "PASS") + "\n")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--earlier", help="list of the spares that an earlier stepping uses, in the same form")
    parser.add_argument("--self-test", action="store_true",
                        help="give the before DEF as the after one, which must fail")
    args = parser.parse_args()
    if args.self_test:

        class Sink:
            def write(self, _text):
                pass

        if compare(args.before, args.before, args.used, Sink(), earlier_path=args.earlier):
            print("gate_count self-test: FAIL, the unchanged DEF passed as the changed one")
            return 1
        print("gate_count self-test: the unchanged DEF was refused")

        # Both changes counted as one, against a limit one gate below their sum
        gates = sum(1 for row in read_listing(args.used) if "df" not in row[3])
        if compare(args.before, args.after, args.used, Sink(), max_gates=gates - 1, merge=True,
                   earlier_path=args.earlier):
            print("gate_count self-test: FAIL, a change above the gate limit passed")
            return 1
        print(f"gate_count self-test: a change of {gates} gates was refused at a limit of {gates - 1}")
        return 0
    return 0 if compare(args.before, args.after, args.used, sys.stdout, earlier_path=args.earlier) else 1


if __name__ == "__main__":
    sys.exit(main())
