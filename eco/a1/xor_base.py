#!/usr/bin/env python3
"""XOR of the chip GDS before and after a metal-only stepping (A0 and A1 unless named), layer by layer."""

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# Layers by name and GDS number, from the kit's layer table (SG13G2 KLayout layer properties of the
# PDK's KLayout technology). Every layer that either GDS holds must be named in one of the groups.

# Front end: each drawing layer below Metal1, and the fill of Activ and GatPoly. Nothing may differ.
FRONT_END = {
    "Activ": (1, 0),
    "Activ.filler": (1, 22),
    "BiWind": (3, 0),
    "GatPoly": (5, 0),
    "GatPoly.filler": (5, 22),
    "Cont": (6, 0),
    "nSD": (7, 0),
    "BasPoly": (13, 0),
    "pSD": (14, 0),
    "NLDB": (15, 0),
    "SalBlock": (28, 0),
    "NWell": (31, 0),
    "nBuLay": (32, 0),
    "EmWind": (33, 0),
    "DeepCo": (35, 0),
    "Substrate": (40, 0),
    "ThickGateOx": (44, 0),
    "PLDB": (45, 0),
    "PWell": (46, 0),
    "EmPoly": (55, 0),
    "Varicap": (70, 0),
    "EmWind3": (90, 0),
    "EmWiHV3": (91, 0),
    "RedBuLay": (92, 0),
    "ColOpen": (101, 0),
    "NLDD": (112, 0),
    "PLDD": (113, 0),
    "NExt": (114, 0),
    "PExt": (115, 0),
    "NExtHV": (116, 0),
    "PExtHV": (117, 0),
    "INLDPWL": (127, 0),
    "PolyRes": (128, 0),
    "nBuLayCut": (131, 0),
    "ColWind": (139, 0),
    "DeepVia": (152, 0),
    "EmWiHV": (156, 0),
}

# Metal1 and up, every datatype: drawing 0, pin 2, obstruction 4, fill 22, label 25, 29
METAL_STACK = {
    "Metal1": 8,
    "Passiv": 9,
    "Metal2": 10,
    "Via1": 19,
    "Via2": 29,
    "Metal3": 30,
    "MIM": 36,
    "dfpad": 41,
    "Via3": 49,
    "Metal4": 50,
    "Via4": 66,
    "Metal5": 67,
    "TopVia1": 125,
    "TopMetal1": 126,
    "Vmim": 129,
    "TopVia2": 133,
    "TopMetal2": 134,
}
FILL_DATATYPE = 22
# Metals and cuts from Metal1 to TopMetal2, bottom up
ROUTING_LAYERS = [8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134]

# Markers, labels and outlines that cells, pads, memories and the seal ring draw. Nothing may differ.
MARKERS = {
    "DigiBnd": 16,
    "SRAM": 25,
    "EdgeSeal": 39,
    "TEXT": 63,
    "Recog": 99,
    "EXTBlock": 111,
    "prBoundary": 189,
}

# A metal difference must lie within this reach (um) of a wire of a net whose routing changed, and a
# fill difference within the fill's own reach of one, since the fill keeps its clearance to wires.
WIRE_REACH = 1.0
FILL_REACH = 10.0
SHIFT = 100.0

# Layers compared side by side, one process each
WORKERS = 4


def log(text):
    print(f"[xor {time.strftime('%H:%M:%S')}] {text}", flush=True)


def layer_name(key):
    for name, number in FRONT_END.items():
        if number == key:
            return name
    for name, number in METAL_STACK.items():
        if number == key[0]:
            return f"{name} {key[1]}"
    for name, number in MARKERS.items():
        if number == key[0]:
            return f"{name} {key[1]}"
    return None


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f"xor_base: {path} has no single top cell")
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def region(layout, key, store):
    index = layer_keys(layout).get(key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def labels(layout, key, store):
    """Label positions of a layer, each a 2 nm box, so that a label added, lost or moved shows."""
    index = layer_keys(layout).get(key)
    if index is None:
        return db.Region()
    return db.Texts(layout.top_cell().begin_shapes_rec(index), store).polygons(1)


# The two layouts and the changed nets' wires, shared with the worker processes by fork
SHARED = {}


def compare_layer(key):
    """Differing polygons and labels of one layer, and on the metal stack how many lie away from the
    changed wires, and away from them when they are moved aside."""
    before, after = SHARED["before"], SHARED["after"]
    store = db.DeepShapeStore()
    difference = region(before, key, store) ^ region(after, key, store)
    label_count = (labels(before, key, store) ^ labels(after, key, store)).count()
    count = difference.count()
    outside = shifted = 0
    if count and key[0] in METAL_STACK.values():
        difference = db.Region([polygon for polygon in difference.each()])
        dbu = SHARED["dbu"]
        reach = FILL_REACH if key[1] == FILL_DATATYPE else WIRE_REACH
        near = near_wires(SHARED["wires"], key[0]).sized(int(round(reach / dbu)))
        outside = difference.not_interacting(near).count()
        shifted = difference.not_interacting(near.moved(int(round(SHIFT / dbu)), 0)).count()
    return key, count, label_count, outside, shifted


def compare_all(before, after, keys, wires=None, dbu=None):
    SHARED.update(before=before, after=after, wires=wires or {}, dbu=dbu or 0.001)
    with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
        results = pool.map(compare_layer, sorted(keys), chunksize=1)
    return {result[0]: result[1:] for result in results}


def classify(keys):
    unknown = sorted(key for key in keys if layer_name(key) is None)
    if unknown:
        sys.exit("xor_base: layers in no group of the kit's table: "
                 + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))
    metal_numbers = set(METAL_STACK.values())
    metal = {key for key in keys if key[0] in metal_numbers}
    return (set(keys) - metal) | set(FRONT_END.values()), metal


def net_blocks(path):
    """Each net's DEF text (connections and routing) by name, for the regular nets (NETS) and the
    supply nets (SPECIALNETS), read in one pass."""
    blocks = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    name, lines = None, []
    with open(path) as handle:
        for line in handle:
            head = line.split(" ", 1)[0]
            if head in blocks:
                section = head
                continue
            if section is None:
                continue
            if line.startswith("END " + section):
                section = None
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name, lines = match.group(1).replace("\\", ""), []
            lines.append(line.strip())
            if line.rstrip().endswith(";") and name is not None:
                blocks[section][name] = " ".join(lines)
                name = None
    for section_name, found in blocks.items():
        if not found:
            sys.exit(f"xor_base: no {section_name} in {path}")
    return blocks["NETS"], blocks["SPECIALNETS"]


def wires(def_path, lef, layer_map, nets, special=False):
    """Wires of the named nets from a DEF, as {GDS layer number: region}: their regular routing, or
    their special routing (supply nets) when asked."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    config.lef_files = [lef]
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = 1
    config.produce_routing = not special
    config.produce_special_routing = special
    for setting in ("produce_pins", "produce_fills", "produce_obstructions",
                    "produce_blockages", "produce_cell_outlines", "produce_placement_blockages",
                    "produce_regions"):
        setattr(config, setting, False)
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    found = {}
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        if number not in ROUTING_LAYERS:
            continue
        for shape in top.shapes(index).each():
            if str(shape.property(1)).replace("\\", "") in nets:
                found.setdefault(number, db.Region()).insert(shape.polygon)
    return found, layout.dbu


def unmatched_shapes(before, after):
    """Shapes of either region that the other lacks, as whole polygons."""
    names_before = {polygon.to_s() for polygon in before.each()}
    names_after = {polygon.to_s() for polygon in after.each()}
    found = db.Region()
    for polygon in before.each():
        if polygon.to_s() not in names_after:
            found.insert(polygon)
    for polygon in after.each():
        if polygon.to_s() not in names_before:
            found.insert(polygon)
    return found


def near_wires(wires, number):
    """Changed wires that may explain a difference on a layer: its own and the metals next to it,
    whose vias land on it, or every metal for the other layers of the stack."""
    if number in ROUTING_LAYERS:
        position = ROUTING_LAYERS.index(number)
        layers = ROUTING_LAYERS[max(position - 2, 0):position + 3:2] if position % 2 == 0 \
            else ROUTING_LAYERS[position - 1:position + 2:2]
    else:
        layers = ROUTING_LAYERS
    near = db.Region()
    for layer in layers:
        near += wires.get(layer, db.Region())
    return near.merged()


def self_test(args):
    before = read_gds(args.before)
    top = before.top_cell()
    box = top.bbox().center()
    activ = before.layer(*FRONT_END["Activ"])
    top.shapes(activ).insert(db.Box(box.x, box.y, box.x + 2000, box.y + 2000))
    os.makedirs(args.work, exist_ok=True)
    planted = os.path.join(args.work, "planted.gds")
    before.write(planted)
    log(f"planted a 2 x 2 um Activ box at ({box.x / 1000:.1f}, {box.y / 1000:.1f}) um in {planted}")
    original = read_gds(args.before)
    copy = read_gds(planted)
    front, _metal = classify(set(layer_keys(original)) | set(layer_keys(copy)))
    result = compare_all(original, copy, front)
    differing = [layer_name(key) for key, (count, label_count, _outside, _shifted) in result.items()
                 if count or label_count]
    if differing != ["Activ"]:
        print(f"xor_base self-test: FAIL, the planted box gave differences on {differing or 'no layer'}")
        return 1
    print("xor_base self-test: the planted Activ box was found, and only there")
    return 0


def list_table(header, rows):
    """Lines of a reStructuredText list table with a header row."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + list(rows):
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS before the change (A0)")
    parser.add_argument("--after", help="GDS after the change (A1)")
    parser.add_argument("--def-before", help="DEF before the change")
    parser.add_argument("--def-after", help="DEF after the change")
    parser.add_argument("--names", default="A0,A1", help="names of the layouts before and after, for the report")
    parser.add_argument("--target", default="eco-a1-xor", help="make target that writes the report")
    parser.add_argument("--lef", help="technology LEF, for the DEFs' vias")
    parser.add_argument("--layer-map", help="the kit's layer map for the DEFs")
    parser.add_argument("--nets", help="nets that the change script touched, one a line")
    parser.add_argument("--report", help="reStructuredText report to write")
    parser.add_argument("--self-test", action="store_true", help="plant an Activ box in a copy of --before")
    parser.add_argument("--work", default=".", help="folder of the self-test's copy")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    needed = ("after", "def_before", "def_after", "lef", "layer_map", "nets", "report")
    missing = [name for name in needed if getattr(args, name) is None]
    if missing:
        parser.error("missing " + ", ".join("--" + name.replace("_", "-") for name in missing))

    # Nets whose connections or routing changed, from the two DEFs
    blocks_before, special_before = net_blocks(args.def_before)
    blocks_after, special_after = net_blocks(args.def_after)
    changed = {name for name in set(blocks_before) | set(blocks_after)
               if blocks_before.get(name) != blocks_after.get(name)}
    # A supply net whose special wiring changed (the B1 ring) counts as a changed net too
    special = {name for name in set(special_before) | set(special_after)
               if special_before.get(name) != special_after.get(name)}
    changed |= special
    with open(args.nets) as handle:
        touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not touched:
        sys.exit(f"xor_base: no nets in {args.nets}")
    moved = sorted(changed - touched)
    untouched_listed = sorted(touched - changed)
    wires_before, dbu = wires(args.def_before, args.lef, args.layer_map, changed - special)
    wires_after, _dbu = wires(args.def_after, args.lef, args.layer_map, changed - special)
    changed_wires = {number: wires_before.get(number, db.Region()) + wires_after.get(number, db.Region())
                     for number in set(wires_before) | set(wires_after)}
    # Of a supply net only the shapes that one DEF has and the other lacks, whole, since its whole
    # grid would excuse any difference
    if special:
        supply_before, _dbu = wires(args.def_before, args.lef, args.layer_map, special, True)
        supply_after, _dbu = wires(args.def_after, args.lef, args.layer_map, special, True)
        for number in set(supply_before) | set(supply_after):
            differing = unmatched_shapes(supply_before.get(number, db.Region()), supply_after.get(number, db.Region()))
            changed_wires[number] = changed_wires.get(number, db.Region()) + differing
    log(f"{len(changed)} nets changed in the DEF, "
        f"{sum(region.count() for region in changed_wires.values())} wire shapes")

    before, after = read_gds(args.before), read_gds(args.after)
    keys = set(layer_keys(before)) | set(layer_keys(after))
    front, metal = classify(keys)
    log(f"comparing {len(front)} layers outside the metal stack and {len(metal)} of it")
    result = compare_all(before, after, front | metal, changed_wires, dbu)
    log("compared")

    name_before, name_after = args.names.split(",")
    faults = []
    rows_front = []
    rows_markers = []
    for key in sorted(front):
        count, label_count, _outside, _shifted = result[key]
        present = f"{name_before} and {name_after}" if key in layer_keys(before) and key in layer_keys(after) else \
            name_before if key in layer_keys(before) else name_after if key in layer_keys(after) else "neither"
        row = (layer_name(key), f"{key[0]}/{key[1]}", present, count + label_count)
        (rows_front if key in FRONT_END.values() else rows_markers).append(row)
        if count or label_count:
            faults.append(f"{layer_name(key)} ({key[0]}/{key[1]}): {count + label_count} differences")

    # Metal stack: every difference near a changed net's wire. The same test with the wires moved
    # aside must find differences away from them, or it proves nothing.
    rows_metal = []
    metal_total = 0
    shifted_outside = 0
    for key in sorted(metal):
        count, label_count, outside, shifted = result[key]
        metal_total += count
        judged = key[1] != FILL_DATATYPE
        if judged:
            shifted_outside += shifted
        rows_metal.append((layer_name(key), f"{key[0]}/{key[1]}", count,
                           outside if judged else f"{outside} (fill, not judged)", label_count))
        if outside and judged:
            faults.append(f"{layer_name(key)} ({key[0]}/{key[1]}): {outside} differences away from changed nets")
        if label_count:
            faults.append(f"{layer_name(key)} ({key[0]}/{key[1]}): {label_count} labels differ")
    if metal_total == 0:
        faults.append("no difference at all on the metal stack, so the GDS pair shows no change")
    elif shifted_outside == 0:
        faults.append(f"with the wires moved {SHIFT:g} um aside, the locality test still placed every difference")

    verdict = "FAIL" if faults else "PASS"
    lines = [
        f".. Generated by eco/a1/xor_base.py (make {args.target}); do not edit.",
        f".. {name_before}: {args.before} (sha256 {digest(args.before)})",
        f".. {name_after}: {args.after} (sha256 {digest(args.after)})",
        "",
        f"{name_after} against {name_before}, XOR by layer",
        "===========================",
        "",
        "Layer names and numbers follow the kit's layer table (SG13G2 KLayout layer properties).",
        "Every drawing layer below Metal1, and the fill of Activ and GatPoly:",
        "",
    ]
    lines += list_table(("Layer", "GDS", "Drawn in", "Differences"), rows_front)
    lines += [
        "",
        "Markers, labels and outlines of the cells, pads, memories and seal ring:",
        "",
    ]
    lines += list_table(("Layer", "GDS", "Drawn in", "Differences"), rows_markers)
    lines += [
        "",
        f"Metal stack: each differing polygon must lie within {WIRE_REACH:g} um ({FILL_REACH:g} um for fill)",
        f"of a wire on the same metal or a metal next to it (for a cut layer, the metals above and below)",
        f"of the {len(changed)} nets whose connections or routing differ between the DEFs",
        f"({len(changed) - len(moved)} touched by the change script, {len(moved)} moved by the router).",
        "The GDS script redraws the metal fill around the new wires, and its tiles shift along their",
        f"rows, so fill differences are counted, with those beyond {FILL_REACH:g} um of a changed wire,",
        "but not judged. Counts are of polygon pieces as the hierarchical XOR leaves them.",
        "",
    ]
    lines += list_table(("Layer", "GDS", "Differences", "Away from changed nets", "Labels differing"), rows_metal)
    lines += [""]
    if moved:
        lines += ["Nets that the router moved besides the touched ones: " + ", ".join(f"``{name}``" for name in moved) + ".", ""]
    if untouched_listed:
        lines += [f"{len(untouched_listed)} touched nets kept their DEF text.", ""]
    lines += [f"Result: {verdict}" + ("" if not faults else ", " + "; ".join(faults)), ""]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"xor_base: {len(front)} layers outside the metal stack, {len(metal)} of it, "
          f"{metal_total} metal differences: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
