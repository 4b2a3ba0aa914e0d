#!/usr/bin/env python3
"""Where each signal port's top-metal shape lies: inside which bond pad, from the routed DEF."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

BOND_PAD = "bondpad_70x70"
BOND_PAD_SIZE = 70_000
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
FIXED = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    """Bond pad outlines, and the top-metal shapes of every signal port in die units."""
    pads = {}
    ports = {}
    section = None
    record = ""
    units = 1000
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith(("COMPONENTS", "PINS")):
            section = line.split()[0]
            record = ""
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            found = COMPONENT.match(line)
            if found and found.group(2) == BOND_PAD:
                name, _, x, y, _ = found.groups()
                pads[name] = (int(x), int(y), int(x) + BOND_PAD_SIZE, int(y) + BOND_PAD_SIZE)
        if section == "PINS":
            record += " " + line.strip()
            if not record.rstrip().endswith(";"):
                continue
            found = PIN.match(record.strip())
            record = ""
            if not found or "+ USE SIGNAL" not in found.group(3):
                continue
            shapes = []
            # A pin may have several PORTs, each a layer box and a place
            for port in found.group(3).split("+ PORT")[1:] or [found.group(3)]:
                layer = LAYER.search(port)
                place = FIXED.search(port)
                if not layer or not place:
                    continue
                name, x0, y0, x1, y1 = layer.groups()
                px, py, orient = place.groups()
                if orient not in ("N", "S", "FN", "FS"):
                    raise SystemExit(f"pad_terminals: port {found.group(1)} has orientation {orient}, not read here")
                px, py = int(px), int(py)
                shapes.append((name, px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
            ports[found.group(1)] = shapes
    return pads, ports, units


def inside(shape, box):
    return box[0] <= shape[1] and box[1] <= shape[2] and shape[3] <= box[2] and shape[4] <= box[3]


def check(path, out):
    pads, ports, units = read_def(path)
    if not pads or not ports:
        print(f"FAIL no bond pads or no signal ports read from {path}", file=out)
        return False
    failures = 0
    print("port  layer  shape (um)  bond pad  inside", file=out)
    for port in sorted(ports):
        top = [shape for shape in ports[port] if shape[0].startswith("TopMetal")]
        if not top:
            print(f"{port}  -  no top-metal shape", file=out)
            continue
        for shape in top:
            owners = [name for name, box in pads.items() if inside(shape, box)]
            box = " ".join(f"{value / units:.1f}" for value in shape[1:])
            if len(owners) == 1:
                print(f"{port}  {shape[0]}  {box}  {owners[0]}  yes", file=out)
            else:
                failures += 1
                print(f"{port}  {shape[0]}  {box}  -  no", file=out)
    count = sum(1 for shapes in ports.values() for shape in shapes if shape[0].startswith("TopMetal"))
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} {count - failures} of {count} top-metal port shapes lie inside a bond pad", file=out)
    return failures == 0


def self_test():
    """A port moved off its bond pad must be refused."""
    text = """UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - IO_BOND_a bondpad_70x70 + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( {x} 35000 ) N ;
END PINS
"""
    results = []
    with tempfile.TemporaryDirectory() as work:
        for x, expected in ((35000, True), (135000, False)):
            path = Path(work) / "pads.def"
            path.write_text(text.replace("{x}", str(x)))
            results.append(check(path, open("/dev/null", "w")) == expected)
    print("pad_terminals self-test:", "PASS" if all(results) else "FAIL")
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not args.def_path:
        parser.error("--def is required")
    sys.exit(0 if check(args.def_path, sys.stdout) else 1)


if __name__ == "__main__":
    main()
