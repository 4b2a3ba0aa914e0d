#!/usr/bin/env python3
"""Copy of a stepping's layout netlist with one wrong change planted: the data inputs of the mux2 that
drives NET are swapped. plant.py SOURCE TARGET NET"""

import re
import sys

source, target, net = sys.argv[1:4]
text = open(source).read()
cells = [match for match in re.finditer(r"sg13g2_mux2_1\s+(\S+)\s*\(([^;]*?)\);", text)
         if re.search(rf"\.X\({re.escape(net)}\)", match.group(2))]
if len(cells) != 1:
    sys.exit(f"plant: {len(cells)} mux2 cells drive {net} in {source}, expected one")
cell = cells[0]
pins = cell.group(2)
first = re.search(r"\.A0\(([^)]*)\)", pins)
second = re.search(r"\.A1\(([^)]*)\)", pins)
if not first or not second:
    sys.exit(f"plant: {cell.group(1)} has no A0 or A1 connection")
swapped = pins.replace(first.group(0), "\0A0\0").replace(second.group(0), f".A0({second.group(1)})")
swapped = swapped.replace("\0A0\0", f".A1({first.group(1)})")
open(target, "w").write(text[:cell.start(2)] + swapped + text[cell.end(2):])
print(f"plant: {cell.group(1)} reads A0 {second.group(1).strip()} and A1 {first.group(1).strip()}")
