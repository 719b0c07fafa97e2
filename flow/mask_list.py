"""Compares two GDS files of one top cell layer by layer and lists the masks that differ between them."""
import argparse
import math
import os
import re
import resource
import sys
import time
from collections import Counter

import klayout.db as db

# Drawing layers of the wiring from the contacts to li1 upwards. Every other layer, marker and outline layers
# included, belongs to the base layers or to the cells and must not change.
WIRING = ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")


class MaskListError(Exception):
    pass


class TileCollector(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()
        self.tiles = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)
        self.tiles += 1


def layer_names(technology_file):
    with open(technology_file) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        key = (int(layer), int(datatype))
        if key not in names or name.endswith(".drawing"):
            names[key] = name
    if not names:
        raise MaskListError(f"no layer map in {technology_file}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskListError(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise MaskListError(f"no cell {top_name} in {path}")
    ghosts = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_ghost_cell()]
    if ghosts:
        raise MaskListError(f"{len(ghosts)} cells of {path} have no layout, the first {ghosts[0]}")
    return layout, top


def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in placements:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + placements[index] * instance.cell_inst.size()

    shapes = Counter()
    texts = Counter()
    for index, copies in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            store = cell.shapes(layer)
            if store.is_empty():
                continue
            key = layer_key(layout, layer)
            text_count = sum(1 for _ in store.each(db.Shapes.STexts))
            shapes[key] += (store.size() - text_count) * copies
            texts[key] += text_count * copies
    return shapes, texts


def layer_key(layout, layer):
    info = layout.get_info(layer)
    return (info.layer, info.datatype)


def flat_texts(layout, top, layer):
    shapes = top.begin_shapes_rec(layer)
    shapes.remove_properties()
    return Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def compare_polygons(base, changed, keys, tile_size, threads):
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    frame = base[1].dbbox() + changed[1].dbbox()
    processor.frame = frame

    collectors = []
    for number, key in enumerate(keys):
        for side, (layout, top) in (("a", base), ("b", changed)):
            shapes = top.begin_shapes_rec(layout.layer(*key))
            shapes.remove_properties()
            processor.input(f"{side}{number}", shapes)
        collector = TileCollector()
        collectors.append(collector)
        processor.output(f"x{number}", collector)
        processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile, false)")
    processor.execute("mask list")

    # Each layer must have been compared on every tile, since a tile left out would hide its differences.
    tiles = math.ceil(frame.width() / tile_size) * math.ceil(frame.height() / tile_size)
    results = {}
    for key, collector in zip(keys, collectors):
        if collector.tiles != tiles:
            raise MaskListError(f"layer {key[0]}/{key[1]} compared on {collector.tiles} of {tiles} tiles")
        results[key] = collector.region.merged()
    return results


def layer_rule(name):
    drawing = name.split(".")[0] if name else ""
    return "wiring" if drawing in WIRING else "base"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--technology", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0)
    arguments = parser.parse_args()
    start = time.time()

    # LAYOUTS
    names = layer_names(arguments.technology)
    base = read_layout(arguments.base, arguments.top)
    changed = read_layout(arguments.changed, arguments.top)
    if base[0].dbu != changed[0].dbu:
        raise MaskListError(f"database units differ, {base[0].dbu} and {changed[0].dbu}")
    dbu = base[0].dbu
    keys = sorted({layer_key(layout, layer) for layout, _ in (base, changed) for layer in layout.layer_indexes()})
    print(f"read both files in {time.time() - start:.0f} s, {len(keys)} layers")

    # SHAPE COUNTS
    base_shapes, base_texts = flat_counts(*base)
    changed_shapes, changed_texts = flat_counts(*changed)

    # MERGED XOR
    xor = compare_polygons(base, changed, keys, arguments.tile, arguments.threads)
    print(f"compared polygons in {time.time() - start:.0f} s")

    # TEXTS
    # Texts carry no mask, so they are compared apart, as strings at their flat positions.
    text_differences = {}
    for key in keys:
        if base_texts[key] == 0 and changed_texts[key] == 0:
            text_differences[key] = 0
            continue
        before = flat_texts(base[0], base[1], base[0].layer(*key))
        after = flat_texts(changed[0], changed[1], changed[0].layer(*key))
        text_differences[key] = sum(((before - after) + (after - before)).values())
    print(f"compared texts in {time.time() - start:.0f} s")

    # VERDICT
    rows = []
    masks = []
    failures = []
    for key in keys:
        name = names.get(key, "")
        label = name or f"{key[0]}/{key[1]}"
        rule = layer_rule(name)
        area = xor[key].area() * dbu * dbu
        polygons = xor[key].count()
        changed_layer = polygons > 0
        if changed_layer and name.endswith(".drawing"):
            masks.append(name.split(".")[0])
        if rule == "base" and changed_layer:
            failures.append(f"{label} changed by {area:.4f} um2 in {polygons} polygons")
        if rule == "base" and text_differences[key]:
            failures.append(f"{label} has {text_differences[key]} texts that differ")
        rows.append((label, f"{key[0]}/{key[1]}", base_shapes[key], changed_shapes[key], f"{area:.4f}", polygons,
                     base_texts[key], changed_texts[key], text_differences[key], "yes" if changed_layer else "no",
                     rule))

    # TABLE
    header = ("Layer", "GDS", "Shapes in base", "Shapes in changed", "XOR area (um2)", "XOR polygons",
              "Texts in base", "Texts in changed", "Texts differing", "Changed", "Rule")
    cells = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule_line = "  ".join("=" * width for width in widths)
    lines = [
        "Mask list",
        "=========",
        "",
        f"Generated by flow/mask_list.py from {arguments.base} (base) and {arguments.changed} (changed), top cell "
        f"{arguments.top}, merged polygons compared by XOR on {arguments.tile:.0f} um tiles.",
        "",
        rule_line,
        "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(),
        rule_line,
    ]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines += [rule_line, ""]
    lines.append(f"Masks changed: {', '.join(masks) if masks else 'none'}.")
    lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[5:]))

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"{time.time() - start:.0f} s, peak memory {peak:.0f} MB, {arguments.threads} threads")
    if failures:
        for failure in failures:
            print(f"MASK LIST FAIL {failure}")
        return 1
    print(f"MASK LIST PASS masks changed: {' '.join(masks) if masks else 'none'}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as error:
        if error.code:
            print(f"MASK LIST FAIL arguments: {error.code}")
        status = 1 if error.code else 0
    except Exception as error:
        print(f"MASK LIST FAIL {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
