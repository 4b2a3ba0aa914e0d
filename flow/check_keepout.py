"""No shape of any layer inside the keep-out square of a chip GDS; --self-test feeds it a clean and a broken layout."""

import argparse
import sys
import tempfile
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gds import keepout_box, read_def_geometry  # noqa: E402


def shapes_inside(path, box):
    """Layers and counts of the shapes, at any depth, whose area enters the box (um).
    Outline markers, shapes that cover the whole die (the kit's prBoundary and EdgeSeal boundaries),
    are counted apart and do not fail the check."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells, expected one")
    top = tops[0]
    square = db.Region(db.DBox(*box).to_itype(layout.dbu))
    die = top.bbox().enlarged(-round(1.0 / layout.dbu))
    found, markers = {}, []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_touching(index, square.bbox()))
        outline = db.Region([polygon for polygon in region.each() if polygon.bbox().contains(die.p1) and polygon.bbox().contains(die.p2)])
        inside = (region - outline) & square
        info = layout.get_info(index)
        if not outline.is_empty():
            markers.append(f"{info.layer}/{info.datatype}")
        if not inside.is_empty():
            found[f"{info.layer}/{info.datatype}"] = inside.count()
    return found, markers, top.name


def check(gds_path, box):
    found, markers, name = shapes_inside(gds_path, box)
    text = ", ".join(f"{layer} ({count})" for layer, count in sorted(found.items()))
    print(f"{'FAIL' if found else 'PASS'} keep-out {tuple(round(v, 2) for v in box)} um in {name}: "
          + (f"shapes on {text}" if found else "no shape on any layer")
          + (f" (die outline markers on {', '.join(markers)} left aside)" if markers else ""))
    return not found


def self_test():
    """A layout with a die outline and a wire beside the square passes; the same with one via inside it fails."""
    box = (100.0, 0.0, 200.0, 100.0)
    results = []
    with tempfile.TemporaryDirectory() as work:
        outline = (189, 4, (0, 0, 300, 200))
        for name, shapes in (("clean", [outline, (8, 0, (0, 0, 99.5, 50))]),
                             ("via_inside", [outline, (8, 0, (0, 0, 99.5, 50)), (19, 0, (150, 50, 150.2, 50.2))])):
            layout = db.Layout()
            layout.dbu = 0.001
            top = layout.create_cell("selftest")
            leaf = layout.create_cell("leaf")
            for layer, datatype, rect in shapes:
                leaf.shapes(layout.layer(layer, datatype)).insert(db.DBox(*rect))
            top.insert(db.DCellInstArray(leaf.cell_index(), db.DTrans()))
            path = str(Path(work) / f"{name}.gds")
            layout.write(path)
            passed = check(path, box)
            results.append(passed == (name == "clean"))
    print(f"{sum(results)} of {len(results)} self-test cases behave")
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_file", help="the DEF whose rows give the core")
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not args.gds or not args.def_file:
        parser.error("--gds and --def are needed")
    _, rows = read_def_geometry(args.def_file)
    return 0 if check(args.gds, keepout_box(rows, args.row_height)) else 1


if __name__ == "__main__":
    sys.exit(main())
