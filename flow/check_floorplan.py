"""Holds a placed DEF and the flow's settings to the floorplan and scan targets; exits 1 on any miss."""
import json
import os
import re
import sys
import tomllib

placed_def, settings_file = sys.argv[1], sys.argv[2]
floorplan_def = sys.argv[3] if len(sys.argv) > 3 else os.path.join(os.path.dirname(placed_def), "..", "scan", "scan.def")
settings = json.load(open(settings_file))
limits = tomllib.load(open("signoff/dronne_ais.limits.toml", "rb"))
misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


# VIEWS
sizes = {}
for lef in [os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
            *[os.path.join(os.environ["FLOW_VIEWS"], name) for name in sorted(os.listdir(os.environ["FLOW_VIEWS"])) if name.endswith(".lef")]]:
    for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S):
        sizes[macro] = (float(width), float(height))


BUFFER = r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d"
INVERTER = r"__(inv|bufinv|clkinv|clkinvlp)_\d"


# DEF
def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    design = {"unit": unit}
    design["die"] = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / unit, float(y) / unit, int(n), float(step) / unit)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["core"] = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 2.72]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    design["cells"] = {}
    for name, master, body in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", body)
        design["cells"][name] = (master, (float(place[1]) / unit, float(place[2]) / unit, place[3]) if place else None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)[1]
    design["pins"] = {}
    for body in section.split("\n    - ")[1:]:
        name = body.split()[0]
        layer = re.search(r"LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", body)
        design["pins"][name] = (layer[1] if layer else None, (float(place[1]) / unit, float(place[2]) / unit) if place else None)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    design["nets"] = {}
    for body in (section[1].split("\n    - ")[1:] if section else []):
        name = body.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    design["soft"] = [[float(v) / unit for v in box] for box in re.findall(r"PLACEMENT \+ SOFT\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section[1])] if section else []
    wiring = "".join(re.findall(r"^(?:PINS|SPECIALNETS|NETS) \d+ ;.*?^END (?:PINS|SPECIALNETS|NETS)", text, re.S | re.M))
    design["layers"] = set(re.findall(r"LAYER (met\d)", wiring)) | set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (met\d)", wiring))
    return design


def utilization(design):
    core = design["core"]
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in design["cells"].values() if master in sizes)
    return 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))


placed = read_def(placed_def)
floorplan = read_def(floorplan_def)

# OUTLINE AND UTILIZATION
die = placed["die"]
aspect = (die[2] - die[0]) / (die[3] - die[1])
if abs(aspect - settings["aspect"]) > 0.01 * settings["aspect"]:
    miss(f"outline {aspect:.3f}:1, not {settings['aspect']:g}:1")
target = 100 * settings["utilization"]
before, after = utilization(floorplan), utilization(placed)
print(f"utilization {before:.2f}% at the floorplan with scan flip-flops and taps, {after:.2f}% placed")
if abs(before - target) > 0.5:
    miss(f"floorplan utilization {before:.2f}%, target {target:g}%")
if not target - 0.5 <= after <= target + 4:
    miss(f"placed utilization {after:.2f}%, over {target + 4:g}% after repair")

# MACROS
macros = {name: (master, place) for name, (master, place) in placed["cells"].items() if master.startswith("sky130_sram_")}
samples = sorted((name for name, (master, _) in macros.items() if "32x512" in master), key=lambda name: int(re.search(r"sample_ram\D{0,3}(\d+)", name)[1]))
tables = [name for name, (master, _) in macros.items() if "32x256" in master]
if len(samples) != 6 or len(tables) != 2:
    miss(f"{len(samples)} sample SRAMs and {len(tables)} table SRAMs, not 6 and 2")
else:
    def box(name):
        master, (x, y, _) = macros[name]
        return x, y, x + sizes[master][0], y + sizes[master][1]

    for index, name in enumerate(samples):
        orientation = macros[name][1][2]
        wanted = "FS" if index < 3 else "N"
        if orientation != wanted:
            miss(f"{name} is {orientation}, not {wanted} ({'MX' if wanted == 'FS' else 'R0'})")
    north, south = [box(name) for name in samples[:3]], [box(name) for name in samples[3:]]
    if min(b[1] for b in north) < max(b[3] for b in south):
        miss("channel A's row is not north of channel B's")
    central = min(b[1] for b in north) - max(b[3] for b in south)
    core = placed["core"]
    outer = min(core[3] - max(b[3] for b in north), min(b[1] for b in south) - core[1])
    east = core[2] - max(b[2] for b in north + south)
    for row in (north, south):
        row = sorted(row)
        gaps = [row[i + 1][0] - row[i][2] for i in range(len(row) - 1)]
        if min(gaps) < settings["column_channel"] - 0.5:
            miss(f"column channel {min(gaps):.1f} um, under {settings['column_channel']:g}")
    for label, width, least in (("central", central, settings["central_channel"]), ("outer", outer, settings["least_outer_channel"]),
                                ("east", east, settings["east_channel"])):
        print(f"{label} channel {width:.1f} um")
        if width < least - 0.5:
            miss(f"{label} channel {width:.1f} um, under {least:g}")
    for name in macros:
        top = box(name)[3] - settings["macro_grid_offset"]
        steps = top / settings["macro_grid"]
        if abs(steps - round(steps)) * settings["macro_grid"] > 0.01:
            miss(f"{name} has its top edge at {box(name)[3]:.3f} um, not {settings['macro_grid_offset']:g} um above "
                 f"a multiple of {settings['macro_grid']:g} um")
    array_west = min(b[0] for b in north + south)
    message = [name for name in tables if "msg" in name]
    burst = [name for name in tables if "burst" in name]
    if not message or not burst:
        miss("the message buffer or the burst table SRAM is not found by name")
    else:
        message_box, burst_box = box(message[0]), box(burst[0])
        if message_box[2] > array_west or burst_box[2] > array_west:
            miss("the table SRAMs do not stand west of the sample array")
        if message_box[1] < burst_box[3]:
            miss("the message buffer is not north of the burst table")

        # LOGIC REGION
        # The logic fills the core from the west edge over release 1.0's width, the tables stand at its east edge
        # and the array a column channel east of them. A macro may stand up to 30 um east of its place, where its
        # rings clear the core straps.
        logic_east = core[0] + settings["logic_width"]
        table_west = min(message_box[0], burst_box[0])
        table_east = max(message_box[2], burst_box[2])
        print(f"logic region to x {logic_east:.1f} um, tables from {table_west:.1f} um, array from {array_west:.1f} um")
        if not logic_east - 0.5 <= table_west <= logic_east + 30:
            miss(f"the tables stand at x {table_west:.1f} um, not at the logic region's east edge {logic_east:.1f} um")
        if not settings["column_channel"] - 0.5 <= array_west - table_east <= settings["column_channel"] + 30:
            miss(f"the sample array stands {array_west - table_east:.1f} um east of the tables, not one column channel")
    # KEEP-OUTS
    def covered(x0, y0, x1, y1):
        return any(b[0] <= x0 + 0.5 and b[2] >= x1 - 0.5 and b[1] <= y0 + 0.5 and b[3] >= y1 - 0.5 for b in placed["soft"])

    row = sorted(south)
    for i in range(len(row) - 1):
        if not covered(row[i][2], row[i][1], row[i + 1][0], min(b[3] for b in north)):
            miss(f"no soft blockage over the column channel east of x {row[i][2]:.0f}")
    if not covered(max(b[2] for b in south), south[0][1], core[2], max(b[3] for b in north)):
        miss("no soft blockage over the east channel")

# PINS
sides = {"west": {"dsp_clk", "dsp_rst_n"},
         "south": {"smp_clk", "smp_rst_n", "smp_chan", "smp_valid"} | {f"smp_data[{i}]" for i in range(24)}}
for name, (layer, place) in placed["pins"].items():
    if name in ("vccd1", "vssd1"):
        continue
    bare = name.replace("\\", "")
    if place is None:
        miss(f"pin {bare} is not placed")
        continue
    x, y = place
    side = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
    wanted = next((edge for edge, names in sides.items() if bare in names), "north")
    if side != wanted:
        miss(f"pin {bare} on the {side} edge, not the {wanted}")

# ROUTING LAYERS
top = limits["routing"]["top_layer"]
if settings["routing_layers"] != ["met1", top]:
    miss(f"routing layers {settings['routing_layers']}, not met1 to {top}")
above = sorted(layer for layer in placed["layers"] if re.fullmatch(r"met\d", layer) and int(layer[3:]) > int(top[3:]))
if above:
    miss(f"shapes on {', '.join(above)}, above {top}")

# SCAN CHAINS
loads, drivers = {}, {}
for net, pins in placed["nets"].items():
    for inst, pin in pins:
        loads.setdefault(net, []).append((inst, pin))
        if pin in ("Q", "X", "Y", "HI", "LO", "GCLK", "Q_N"):
            drivers.setdefault(net, []).append((inst, pin))
net_of = {(inst, pin): net for net, pins in placed["nets"].items() for inst, pin in pins}
clocks = settings["register_clocks"]


def through_buffers(net, depth=0, inverted=False):
    """The loads of a net, seen through the buffers and inverter pairs that repair put on it."""
    found = []
    for inst, pin in loads.get(net, []):
        master = placed["cells"][inst][0] if inst != "PIN" else ""
        if pin == "A" and re.search(BUFFER, master) and depth < 12:
            found += through_buffers(net_of.get((inst, "X")), depth + 1, inverted)
        elif pin == "A" and re.search(INVERTER, master) and depth < 12:
            found += through_buffers(net_of.get((inst, "Y")), depth + 1, not inverted)
        elif not inverted:
            found.append((inst, pin))
    return found


lengths = {}
for clock, chains in settings["scan_domains"].items():
    for chain in chains:
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        seen, cells = set(), []
        while net is not None:
            nexts = [inst for inst, pin in through_buffers(net) if pin == "SCD"]
            if not nexts and any(inst == "PIN" and pin == f"scan_out[{chain}]" for inst, pin in through_buffers(net)):
                break
            if len(nexts) != 1 or nexts[0] in seen:
                miss(f"chain {chain} breaks after {len(cells)} flip-flops")
                cells = []
                break
            seen.add(nexts[0])
            cells.append(nexts[0])
            net = net_of.get((nexts[0], "Q"))
        if not cells:
            miss(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        lengths[chain] = len(cells)
        foreign = [cell for cell in cells if clocks.get(cell) != clock]
        if foreign:
            miss(f"chain {chain} holds {len(foreign)} flip-flops not on {clock}, first {foreign[0]}")
        if len(cells) > settings["scan_chain_limit"]:
            miss(f"chain {chain} has {len(cells)} flip-flops, over {settings['scan_chain_limit']}")
        last = cells[-1]
        source = net_of.get((last, "D"))
        source_cells = [inst for inst, pin in drivers.get(source, []) if inst != "PIN"]
        for _ in range(8):
            if not source_cells or not re.search(f"{BUFFER}|{INVERTER}", placed["cells"][source_cells[0]][0]):
                break
            source = net_of.get((source_cells[0], "A"))
            source_cells = [inst for inst, pin in drivers.get(source, []) if inst != "PIN"]
        if source_cells:
            first = source_cells[0]
            if "conb" in placed["cells"][first][0] or (first in clocks and clocks[first] != clock):
                miss(f"chain {chain} ends on {last}, a synchronizer's first stage")
    counts = [lengths[chain] for chain in chains if chain in lengths]
    if counts and max(counts) - min(counts) > max(2, 0.02 * max(counts)):
        miss(f"chains on {clock} are not balanced: {counts}")
    print(f"chains on {clock}: {counts}")

print("FLOORPLAN CHECK " + ("FAIL" if misses else "PASS"))
sys.exit(1 if misses else 0)
