#!/usr/bin/env python3
"""XOR of two chip GDS on every layer below Metal1, which a metal-only stepping leaves unchanged."""

import argparse
import sys

import klayout.db as db

# Metal1 and everything above it, by GDS layer number: metals, vias and top metals
METAL_STACK = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--also", action="append", default=[],
                        help="LAYER/DATATYPE of the metal stack to compare as well, for the self-test")
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if any(top is None for top in tops):
        sys.exit("xor_base: a GDS without a single top cell")
    maps = [layer_map(layout) for layout in layouts]
    extra = {tuple(int(part) for part in text.split("/")) for text in args.also}
    pairs = sorted(key for key in set(maps[0]) | set(maps[1]) if key[0] not in METAL_STACK or key in extra)
    if not pairs:
        sys.exit("xor_base: no layer below Metal1 in either GDS")

    store = db.DeepShapeStore()
    store.threads = 4
    differing = 0
    for key in pairs:
        regions = []
        for layout, top, mapping in zip(layouts, tops, maps):
            if key in mapping:
                regions.append(db.Region(top.begin_shapes_rec(mapping[key]), store))
            else:
                regions.append(db.Region())
        difference = regions[0] ^ regions[1]
        count = difference.count()
        print(f"{key[0]}/{key[1]}: {count} differing shapes")
        if count:
            differing += 1
    print(f"xor_base: {len(pairs)} layers compared, {differing} differ: " + ("FAIL" if differing else "PASS"))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
