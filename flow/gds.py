"""Chip GDS of timpani from the routed DEF: the kit's cells, pads and memories, metal and FEOL fill, and the seal ring."""

import argparse
import os
import re
import subprocess
import time
from pathlib import Path

import klayout.db as db

KEEPOUT_SHARE = 0.2

# Metal fill by layer: drawn layer, tile (width, height), space between tiles, and clearance to the layer's
# own shapes, all in um. Sizes and spaces are the kit's filler defaults, the clearances have a margin.
# Metal2 takes small squares at closer spacing (the rules' 1 um width, 0.42 um space), because its
# vertical wires leave only narrow gaps and the default tiles reached 31% against the 35% minimum.
METAL_FILL = {
    "Metal1": ((8, 0), (5.0, 2.0), 1.2, 0.6),
    "Metal2": ((10, 0), (2.2, 2.2), 0.6, 0.5),
    "Metal3": ((30, 0), (5.0, 2.0), 1.2, 0.6),
    "Metal4": ((50, 0), (5.0, 2.0), 1.2, 0.6),
    "Metal5": ((67, 0), (5.0, 2.0), 1.2, 0.6),
    "TopMetal1": ((126, 0), (5.0, 10.0), 3.0, 3.2),
    "TopMetal2": ((134, 0), (5.0, 10.0), 3.0, 3.2),
}
# A second pass of narrow strips along each routing layer's direction takes the gaps between wires
# that are too tight for the tiles above. Without it the 800 um windows over the MAC channel and the
# east strip held 20 to 24% of Metal2 to Metal5, against the 25% local minimum. Strip (width, height)
# and the space that it keeps to wires and other fill, in um (the rules ask 1.0 and 0.42).
METAL_FILL_NARROW = {
    "Metal2": ((1.0, 2.0), 0.5),
    "Metal3": ((2.0, 1.0), 0.5),
    "Metal4": ((1.0, 2.0), 0.5),
    "Metal5": ((2.0, 1.0), 0.5),
}
FILL_DATATYPE = 22
DRAWING_GRID = 0.005
ACTIV = (1, 0)
GATPOLY = (5, 0)
# Metals, vias, labels and boundaries: what a cell may draw and still let Activ fill pass beside it
BEOL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134, 9, 189}

# Activ and GatPoly fill stand only outside every cell, pad and memory, this far from their outlines
FEOL_CLEARANCE = 1.5

# Activ and GatPoly fill tile (um): an Activ square crossed by two GatPoly strips, which end 0.3 um
# beyond it (the end cap rule asks 0.18) and stand 0.9 um apart (0.8). The strips carry the GatPoly
# density, since the cells and memories alone give about 10% against the 15% global minimum.
FEOL_TILE = (5.0, 5.0)
FEOL_TILE_ACTIV = [(0.8, 0.8, 4.2, 4.2)]
FEOL_TILE_GATPOLY = [(0.5, 0.9, 4.5, 2.05), (0.5, 2.95, 4.5, 4.1)]

# The fill stays this far inside the seal ring's inner edge
SEAL_CLEARANCE = 5.0


def log(text):
    print(f"[gds {time.strftime('%H:%M:%S')}] {text}", flush=True)


def read_def_geometry(path):
    """Die and core (the rows' extent) of a DEF, in um."""
    units, die, rows = 1000.0, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]) / units, min(numbers[1::2]) / units,
                       max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            elif line.startswith("ROW "):
                words = line.split()
                x, y = float(words[3]) / units, float(words[4]) / units
                count_x = int(words[words.index("DO") + 1]) if "DO" in words else 1
                step_x = float(words[words.index("STEP") + 1]) / units if "STEP" in words else 0.0
                rows.append((x, y, x + count_x * step_x, y))
            elif line.startswith("COMPONENTS"):
                break
    if die is None or not rows:
        raise SystemExit(f"{path}: no DIEAREA or no ROW")
    return die, rows


def keepout_box(rows, row_height):
    """The keep-out square: a fifth of the core's shorter side, in the core's south-east corner."""
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[2] for r in rows)
    y1 = max(r[1] for r in rows) + row_height
    side = KEEPOUT_SHARE * min(x1 - x0, y1 - y0)
    return (x1 - side, y0, x1, y0 + side)


def load_design(args):
    """The routed DEF, with the cells' layouts taken from the kit's GDS files."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.layer_map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_fills = True
    macro_layouts = []
    for path in args.cell_gds:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)
    config.macro_layouts = macro_layouts
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    missing = [layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).is_ghost_cell() or layout.cell(index).bbox().empty()]
    if missing:
        raise SystemExit(f"cells without a layout: {', '.join(sorted(missing)[:10])}")
    return layout, top


def seal_ring(layout, top, die, work):
    """The kit's seal ring for the die, placed in the top cell."""
    output = work / "sealring.gds"
    klayout_path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout"
    script = klayout_path / "tech/scripts/sealring.py"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(klayout_path))
    # The script's PCell takes width along y and height along x, so the two are given crosswise.
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script), "-rd", f"width={die[3] - die[1]}",
               "-rd", f"height={die[2] - die[0]}", "-rd", f"output={output}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        raise SystemExit(f"seal ring failed: {result.stdout[-2000:]} {result.stderr[-2000:]}")
    ring = db.Layout()
    ring.read(str(output))
    ring_top = ring.top_cell()
    size = ring_top.dbbox()
    if abs(size.width() - (die[2] - die[0])) > 0.01 or abs(size.height() - (die[3] - die[1])) > 0.01:
        raise SystemExit(f"the seal ring is {size.width()} x {size.height()} um, not the die's size")
    cell = layout.create_cell(f"{top.name}_sealring")
    cell.copy_tree(ring_top)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(round(die[0] / layout.dbu), round(die[1] / layout.dbu)))))
    return cell


def master_layers(layout, top):
    """Layers drawn in each cell placed in the top cell, as sets of (layer, datatype)."""
    used = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        used[cell.name] = {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                           for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end()}
    return used


def blocked_by(layout, top, used, test, skip):
    """Outlines of the instances whose cell draws on a layer that passes the test."""
    region = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in skip or not any(test(layer) for layer in used.get(name, ())):
            continue
        region.insert(instance.bbox())
    region.merge()
    return region


def own_shapes(layout, top, layer):
    region = db.Region()
    for datatype in (layer[1], 2):
        index = layout.find_layer(layer[0], datatype)
        if index is not None:
            region.insert(top.shapes(index))
    region.merge()
    return region


def fill_cell(layout, name, layer, size, space):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer[0], FILL_DATATYPE)).insert(db.DBox(0, 0, size[0], size[1]))
    half = space / 2
    box = db.DBox(-half, -half, size[0] + half, size[1] + half).to_itype(layout.dbu)
    return cell, box


def place_fill(top, region, cell, box):
    """Tiles of a fill cell over a region, and their count."""
    if region.is_empty():
        return 0
    before = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    top.fill_region(region, cell.cell_index(), box, None, None, db.Vector(), None, db.Box())
    snap_to_grid(top, cell)
    return sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index()) - before


def snap_to_grid(top, cell):
    """Moves every tile of a fill cell onto the 5 nm drawing grid.

    fill_region lines its tiles up with the region, so they land on any database unit. A move of at
    most 2 nm stays well inside the margin that every fill clearance above keeps over the rules."""
    grid = round(DRAWING_GRID / top.layout().dbu)
    for instance in list(top.each_inst()):
        if instance.cell_index != cell.cell_index():
            continue
        array = instance.cell_inst
        displacement = array.trans.disp
        snapped = db.Vector(grid * round(displacement.x / grid), grid * round(displacement.y / grid))
        if snapped != displacement:
            array.trans = db.Trans(array.trans.rot, array.trans.is_mirror(), snapped)
            instance.cell_inst = array


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cell-gds", action="append", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    die, rows = read_def_geometry(args.def_file)
    keepout = keepout_box(rows, args.row_height)
    log(f"die {die}, keep-out {tuple(round(v, 2) for v in keepout)}")

    layout, top = load_design(args)
    dbu = layout.dbu
    log(f"read {args.def_file}: {top.child_instances()} instances in {top.name}")

    # Areas that fill may use: inside the seal ring, outside the keep-out square
    used = master_layers(layout, top)
    ring = seal_ring(layout, top, die, work)
    ring_shapes = db.Region(ring.begin_shapes_rec(layout.layer(8, 0)))
    ring_shapes.merge()
    holes = sorted(((db.Region(ring_shapes.bbox()) - ring_shapes).each()), key=lambda polygon: polygon.area(), reverse=True)
    if not holes:
        raise SystemExit("the seal ring has no inside")
    # The ring's inside is taken as drawn, since its corners step inwards past the bounding box
    inner = db.Region(holes[0]).sized(-round(SEAL_CLEARANCE / dbu))
    keepout_region = db.Region(db.DBox(*keepout).to_itype(dbu))
    allowed = inner - keepout_region
    skip = {ring.name}
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    log(f"seal ring inside {holes[0].bbox().to_dtype(dbu)}, fill area {allowed.area() * dbu * dbu / 1e6:.2f} mm2")

    # Metal fill, layer by layer, clear of the layer's wires and of every cell that draws on it
    for name, (layer, size, space, clearance) in METAL_FILL.items():
        clear = round(clearance / dbu)
        cells = blocked_by(layout, top, used, lambda drawn, number=layer[0]: drawn[0] == number, skip)
        region = allowed - own_shapes(layout, top, layer).sized(clear) - cells.sized(clear)
        cell, box = fill_cell(layout, f"fill_{name}", layer, size, space)
        count = place_fill(top, region, cell, box)
        log(f"{name}: {count} fill tiles, {100 * count * size[0] * size[1] / die_area:.1f}% of the die")
        if name in METAL_FILL_NARROW:
            narrow_size, narrow_space = METAL_FILL_NARROW[name]
            half = round(narrow_space / 2 / dbu)
            placed = db.Region(top.begin_shapes_rec(layout.layer(layer[0], FILL_DATATYPE)))
            gaps = allowed - own_shapes(layout, top, layer).sized(half) - cells.sized(half) - placed.sized(half)
            narrow, narrow_box = fill_cell(layout, f"fill_{name}_narrow", layer, narrow_size, narrow_space)
            count = place_fill(top, gaps, narrow, narrow_box)
            log(f"{name}: {count} narrow strips, {100 * count * narrow_size[0] * narrow_size[1] / die_area:.1f}% of the die")

    # Activ and GatPoly fill outside every cell below Metal1
    feol = blocked_by(layout, top, used, lambda drawn: drawn[0] not in BEOL_LAYERS, skip)
    region = allowed - feol.sized(round(FEOL_CLEARANCE / dbu))
    cell = layout.create_cell("fill_ActivGatPoly")
    activ_shapes = [db.DBox(*box) for box in FEOL_TILE_ACTIV]
    poly_shapes = [db.DBox(*box) for box in FEOL_TILE_GATPOLY]
    for box in activ_shapes:
        cell.shapes(layout.layer(ACTIV[0], FILL_DATATYPE)).insert(box)
    for box in poly_shapes:
        cell.shapes(layout.layer(GATPOLY[0], FILL_DATATYPE)).insert(box)
    count = place_fill(top, region, cell, db.DBox(0, 0, *FEOL_TILE).to_itype(dbu))
    log(f"Activ and GatPoly: {count} fill tiles, {100 * count * sum(b.area() for b in activ_shapes) / die_area:.1f}% and "
        f"{100 * count * sum(b.area() for b in poly_shapes) / die_area:.1f}% of the die")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
