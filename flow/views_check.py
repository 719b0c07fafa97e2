import argparse
import re
import sys

import klayout.db as db

# sky130 GDS layers of the block's pins: drawing and pin datatypes
PIN_LAYERS = {"met2": 69, "met3": 70, "met4": 71}
DRAWING = 20
PIN = 16


def lef_outline(path):
    try:
        with open(path) as lef:
            found = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read(), re.MULTILINE)
    except OSError:
        return None
    if not found:
        return None
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"VIEWS FAIL gds: {text}")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} cannot be read: {error}")
        print("VIEWS gds FAIL")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, not {args.top} alone")
        print("VIEWS gds FAIL")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    print(f"VIEWS gds: top cell {top.name}, {layout.cells()} cells, outline {box.width():.3f} x {box.height():.3f} um")

    outline = lef_outline(args.lef)
    if outline is None:
        fail(f"{args.lef} gives no SIZE")
    elif abs(box.width() - outline[0]) > 0.001 or abs(box.height() - outline[1]) > 0.001:
        fail(f"outline {box.width()} x {box.height()} um against the LEF's {outline[0]} x {outline[1]} um")

    # The chip's wires end on the block's pin shapes, so each must lie on drawn metal, not on the pin datatype alone.
    for name, number in PIN_LAYERS.items():
        pin_index = layout.find_layer(number, PIN)
        drawing_index = layout.find_layer(number, DRAWING)
        if pin_index is None:
            print(f"VIEWS gds: no pin shapes on {name}")
            continue
        pins = db.Region(top.shapes(pin_index))
        drawn = db.Region()
        if drawing_index is not None:
            drawn = db.Region(db.RecursiveShapeIterator(layout, top, drawing_index, pins, True))
        bare = pins - drawn
        print(f"VIEWS gds: {pins.count()} pin shapes on {name}, {bare.count()} pieces off drawn metal")
        if not bare.is_empty():
            fail(f"{bare.count()} pin pieces on {name} without drawn metal, first at {next(bare.each()).bbox()}")

    print(f"VIEWS gds {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
