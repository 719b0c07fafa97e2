import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"__(fill|decap|fakediode)")
SPARE = re.compile(r"spare_")


def fail(message):
    print(f"OUTLINE FAIL {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    blocks = set()
    for path in paths:
        name = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, kind = words[1], "macro"
                elif words[0] == "SITE" and len(words) > 1 and name is None:
                    name, kind = words[1], "site"
                elif words[0] == "SIZE" and name is not None and len(words) >= 4:
                    size = (float(words[1]), float(words[3].rstrip(";")))
                    (sizes if kind == "macro" else sites)[name] = size
                elif words[0] == "CLASS" and name is not None and kind == "macro" and words[1].rstrip(";") == "BLOCK":
                    blocks.add(name)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, sites, blocks


def read_def(path):
    units = None
    die = None
    rows = []
    components = {}
    spares = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if match:
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        die = (min(xs), min(ys), max(xs), max(ys))
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        rows.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)),
                     int(match.group(5)), int(match.group(6)), int(match.group(7))))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    declared = None
    if section:
        declared = int(section.group(1))
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
            components[match.group(2)] = components.get(match.group(2), 0) + 1
            if SPARE.match(match.group(1)):
                spares[match.group(2)] = spares.get(match.group(2), 0) + 1
    return units, die, rows, components, spares, declared


def measure(path, sizes, sites, blocks):
    try:
        units, die, rows, components, spares, declared = read_def(path)
    except OSError as error:
        fail(str(error))
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    if not rows:
        fail(f"{path} has no rows")
    if declared is None or sum(components.values()) != declared:
        fail(f"{path} lists {sum(components.values())} components, not the {declared} it declares")

    # CORE
    # The core is the box of the rows, as the placer takes it; rows cut under macros still span it.
    left = bottom = right = top = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"no LEF gives site {site}")
        width = round(sites[site][0] * units)
        height = round(sites[site][1] * units)
        row_right = x + (count_x - 1) * step_x + width
        row_top = y + (count_y - 1) * step_y + height
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = row_right if right is None else max(right, row_right)
        top = row_top if top is None else max(top, row_top)
    core = tuple(value / units for value in (left, bottom, right, top))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # AREA
    cells = taps = macros = 0.0
    left_out = 0
    for master, count in components.items():
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        area = width * height * count
        if PHYSICAL_ONLY.search(master):
            left_out += count
        elif master in blocks:
            macros += area
        elif "tapvpwrvgnd" in master:
            taps += area
        else:
            cells += area
    spare_area = sum(sizes[master][0] * sizes[master][1] * count for master, count in spares.items())
    die_um = tuple(value / units for value in die)
    print(f"{path}: cells {cells:.0f} um2, of them {sum(spares.values())} spare cells {spare_area:.0f} um2, taps {taps:.0f} um2, "
          f"macros {macros:.0f} um2 ({left_out} fill and decap cells left out), core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um, die {die_um[2] - die_um[0]:.2f} x {die_um[3] - die_um[1]:.2f} um")
    return {"utilization": (cells + taps + macros) / core_area, "core": core, "core_area": core_area, "die": die_um,
            "spares": spare_area, "spare_count": sum(spares.values())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, after the scan swap, for the utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--utilization-tolerance", type=float, default=0.01)
    parser.add_argument("--aspect", type=float, default=4.0)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    args = parser.parse_args()

    try:
        sizes, sites, blocks = read_lef_sizes(args.lef)
    except OSError as error:
        fail(str(error))
    layout = measure(args.def_file, sizes, sites, blocks)
    floorplan = measure(args.floorplan, sizes, sites, blocks) if args.floorplan else layout

    # VERDICT
    # Repair and the clock tree add cells after the floorplan, so the utilization target is judged on the floorplan.
    # The spare cells join at placement, so the layout's spares are added to the floorplan's cells.
    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    utilization = floorplan["utilization"]
    if args.floorplan:
        utilization += (layout["spares"] - floorplan["spares"]) / floorplan["core_area"]
    misses = []
    if args.floorplan and (floorplan["die"] != layout["die"] or floorplan["core"] != layout["core"]):
        misses.append("the die or core differs from the floorplan's")
    if abs(utilization - args.utilization) > args.utilization_tolerance + 1e-9:
        misses.append(f"utilization {100 * utilization:.2f}% outside {100 * args.utilization:.0f} "
                      f"+- {100 * args.utilization_tolerance:.0f}%")
    if abs(aspect - args.aspect) > args.aspect_tolerance + 1e-9:
        misses.append(f"aspect {aspect:.3f} outside {args.aspect:.2f} +- {args.aspect_tolerance:.2f}")
    if misses:
        fail("; ".join(misses))
    later = f", {100 * layout['utilization']:.2f}% in the layout" if args.floorplan else ""
    print(f"OUTLINE PASS utilization {100 * utilization:.2f}% at the floorplan with {layout['spare_count']} spare cells "
          f"(target {100 * args.utilization:.0f} "
          f"+- {100 * args.utilization_tolerance:.0f}%){later}, aspect {aspect:.3f} (target {args.aspect:.2f} "
          f"+- {args.aspect_tolerance:.2f})")


if __name__ == "__main__":
    main()
