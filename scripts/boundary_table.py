#!/usr/bin/env python3
"""Port slack of the routed design against that of its Liberty view: the view's netlist and SDC, and the table."""

import argparse
import re
import sys
from pathlib import Path

from check_views import ViewError, netlist_ports


def wrapper(netlist, design, top):
    """A netlist of one instance of the design, with the design's own ports."""
    ports = netlist_ports(netlist, design)
    buses = {}
    for port, direction in ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(name, [direction, []])[1].append(bit)
    lines = [f"module {top} ({', '.join(buses)});"]
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits != [None] else ""
        lines.append(f" {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in buses)
    lines += [f" {design} die ({connections});", "endmodule", ""]
    return "\n".join(lines)


def view_sdc(sdc, load):
    """The SDC without its lines on cells inside the design, which the view does not have, and with
    another load on the outputs if one is given."""
    text = re.sub(r"\\\n\s*", " ", sdc.read_text())
    lines = [line for line in text.splitlines() if "get_cells" not in line and "get_pins" not in line]
    if load is not None:
        lines = [re.sub(r"^set_load -pin_load \S+", f"set_load -pin_load {load}", line) for line in lines]
    return "".join(line + "\n" for line in lines)


def slacks(path):
    table = {}
    for line in path.read_text().splitlines():
        port, setup, hold = line.split()
        table[port] = tuple(None if value == "-" else float(value) for value in (setup, hold))
    if not table:
        raise ViewError(f"{path}: no port")
    return table


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(flat_path, model_path, corner):
    flat, model = slacks(flat_path), slacks(model_path)
    for port in set(flat) ^ set(model):
        if any(value is not None for value in flat.get(port, model.get(port))):
            raise ViewError(f"{port}: timed but not in both")
    lines = [f"Port slack in ns at the {corner} corner: routed design with its SPEF, and the Liberty view",
             f"{'port':<14} {'setup':>8} {'view':>8} {'diff':>7}   {'hold':>8} {'view':>8} {'diff':>7}"]
    differences = ([], [])
    for port in sorted(set(flat) & set(model), key=natural):
        cells = []
        for side in (0, 1):
            design, view = flat[port][side], model[port][side]
            if design is None and view is None:
                cells.append(f"{'-':>8} {'-':>8} {'':>7}")
                continue
            if design is None or view is None:
                raise ViewError(f"{port}: timed in only one of the two")
            differences[side].append(view - design)
            cells.append(f"{design:8.3f} {view:8.3f} {view - design:+7.3f}")
        if any(value is not None for value in flat[port]):
            lines.append(f"{port:<14} {cells[0]}   {cells[1]}")
    for side, name in enumerate(("setup", "hold")):
        if not differences[side]:
            raise ViewError(f"no port has {name} slack")
        lines.append(f"{corner} {name}: view less design from {min(differences[side]):+.3f} to "
                     f"{max(differences[side]):+.3f} ns")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("wrapper")
    netlist.add_argument("netlist", type=Path)
    netlist.add_argument("--design", default="timpani")
    netlist.add_argument("--top", default="board")
    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc", type=Path)
    sdc.add_argument("--load", type=float, help="load on every output in pF, in place of the SDC's")
    compare = commands.add_parser("table")
    compare.add_argument("flat", type=Path)
    compare.add_argument("view", type=Path)
    compare.add_argument("--corner", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            print(wrapper(arguments.netlist, arguments.design, arguments.top), end="")
        elif arguments.command == "sdc":
            print(view_sdc(arguments.sdc, arguments.load), end="")
        else:
            print(table(arguments.flat, arguments.view, arguments.corner))
    except ViewError as error:
        print(f"boundary_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
