#!/usr/bin/env python3
"""Wide-line spacing rules of the kit, two wide lines against each other included, on a chip GDS."""

import argparse
import sys

import klayout.db as db

# The kit's rules on the space beside a line wider than a width over a parallel run longer than a
# length (SG13G2 layout rules, Metal1, Metaln and TopMetal2 sections). The kit's DRC deck measures
# each rule from the narrow lines to the wide ones only, so two wide lines side by side pass it.
# Name, GDS layer, width, run and space in um.
RULES = [
    ("M1.e", (8, 0), 0.3, 1.0, 0.22),
    ("M1.f", (8, 0), 10.0, 10.0, 0.6),
    ("M2.e", (10, 0), 0.39, 1.0, 0.24),
    ("M2.f", (10, 0), 10.0, 10.0, 0.6),
    ("M3.e", (30, 0), 0.39, 1.0, 0.24),
    ("M3.f", (30, 0), 10.0, 10.0, 0.6),
    ("M4.e", (50, 0), 0.39, 1.0, 0.24),
    ("M4.f", (50, 0), 10.0, 10.0, 0.6),
    ("M5.e", (67, 0), 0.39, 1.0, 0.24),
    ("M5.f", (67, 0), 10.0, 10.0, 0.6),
    ("TM2.bR", (134, 0), 5.0, 50.0, 5.0),
]


def check(layout, top, store, rule):
    """Markers of one rule as edge pairs: wide lines beside any line, wide ones included. None when the
    layout has no such layer, which a chip GDS always has."""
    name, (layer, datatype), width, run, space = rule
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    drawn = db.Region(top.begin_shapes_rec(index), store)
    half = int(round(width / 2 / layout.dbu))
    wide = drawn.sized(-half).sized(half)
    distance = int(round(space / layout.dbu))
    projection = int(round(run / layout.dbu)) + 1
    metric = db.Metrics.Projection
    markers = wide.space_check(distance, False, metric, None, projection, None)
    markers += drawn.separation_check(wide, distance, False, metric, None, projection, None)
    return markers


def self_test():
    """Two wide TopMetal2 lines 3 um apart over 200 um must break TM2.bR, and 5 um apart must not."""
    failures = []
    for gap, expected in ((3.0, 1), (5.0, 0)):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("self_test")
        layer = layout.layer(134, 0)
        top.shapes(layer).insert(db.DBox(0, 0, 200, 10))
        top.shapes(layer).insert(db.DBox(0, 10 + gap, 200, 20 + gap))
        store = db.DeepShapeStore()
        found = check(layout, top, store, [rule for rule in RULES if rule[0] == "TM2.bR"][0]).count()
        if (found > 0) != (expected > 0):
            failures.append(f"two 10 um lines {gap:g} um apart gave {found} markers")
    for failure in failures:
        print(f"wide_spacing self-test: FAIL, {failure}")
    if not failures:
        print("wide_spacing self-test: two wide lines 3 um apart break TM2.bR, 5 um apart pass")
    return 1 if failures else 0


def centre(pair):
    box = pair.bbox()
    return box.center()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="chip GDS")
    parser.add_argument("--self-test", action="store_true", help="check the rule on two drawn cases")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.gds:
        parser.error("--gds is needed")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    store = db.DeepShapeStore()
    total = 0
    missing = []
    for rule in RULES:
        markers = check(layout, top, store, rule)
        if markers is None:
            missing.append(rule[0])
            print(f"{rule[0]}: FAIL, the GDS has no layer {rule[1][0]}/{rule[1][1]}, so the rule did not run")
            continue
        count = markers.count()
        total += count
        places = [centre(pair) for pair in markers.each()][:8]
        listed = ", ".join(f"({point.x * layout.dbu:.2f}, {point.y * layout.dbu:.2f})" for point in places)
        print(f"{rule[0]}: {count} markers" + (f" at {listed}" + (" ..." if count > 8 else "") if count else ""))
    failed = total > 0 or missing
    print(f"wide_spacing: {len(RULES) - len(missing)} of {len(RULES)} rules run on {args.gds}, {total} markers: "
          f"{'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
