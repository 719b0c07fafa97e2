#!/usr/bin/env python3
"""Sum the sign-off's per-instance power by unit and by kind of cell, as a reStructuredText table."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}
KINDS = ["clock", "sequential", "combinational", "macro", "physical"]


def cell_kind(cell):
    name = cell.replace("sky130_fd_sc_hd__", "")
    if cell.startswith("sky130_sram"):
        return "macro"
    if re.match(r"(fill|tapvpwrvgnd|decap|diode)", name):
        return "physical"
    if re.match(r"(s?e?df|dl[rx]|dfb|dfs|sdlclkp|dlclkp)", name):
        return "sequential"
    return "combinational"


def unit_of(instance):
    top = instance.split(".")[0]
    if top == "u_corr_bank":
        rest = instance.split(".", 1)[1] if "." in instance else ""
        if rest.startswith("g_group"):
            return "corr_lane"
        if rest.startswith("u_window"):
            return "corr_window"
        return "corr_bank"
    if top.startswith("u_"):
        return top[2:]
    return "top"


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat gate-level netlist."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            pins[pin] = net.strip().lstrip("\\").strip()
        instances[name] = (cell, pins)
    return instances


def clock_network(instances):
    """Cells of the clock network and, for each, the sink units below it."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    # Walk up from every clock pin of a register or macro through buffers, inverters and gates.
    sinks_below = collections.defaultdict(collections.Counter)
    for name, (cell, pins) in instances.items():
        kind = cell_kind(cell)
        if kind not in ("sequential", "macro") or "sdlclkp" in cell or "dlclkp" in cell:
            continue
        for pin in CLOCK_PINS & set(pins):
            net = pins[pin]
            seen = set()
            while net in drivers and drivers[net] not in seen:
                driver = drivers[net]
                seen.add(driver)
                driver_cell, driver_pins = instances[driver]
                sinks_below[driver][unit_of(name)] += 1
                if "clkp" in driver_cell:
                    net = driver_pins.get("CLK")
                elif re.search(r"(buf|inv)", driver_cell):
                    net = driver_pins.get("A")
                else:
                    break
    return sinks_below


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of the sign-off's power check")
    parser.add_argument("netlist", help="the final netlist of the same layout")
    parser.add_argument("--run", required=True, help="name of the run that gave the report")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    clock_cells = clock_network(instances)

    table = collections.defaultdict(lambda: collections.Counter())
    registers = collections.defaultdict(lambda: collections.Counter())
    unmatched = 0
    for line in open(args.instances):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        if len(fields) != 6:
            sys.exit(f"unparsed line: {line!r}")
        name, cell, total = fields[0], fields[1], float(fields[5])
        if name in clock_cells:
            # A clock cell's power is shared among the units of the sinks below it.
            below = clock_cells[name]
            count = sum(below.values())
            for unit, sinks in below.items():
                table[unit]["clock"] += total * sinks / count
            continue
        if name not in instances and cell_kind(cell) != "physical":
            unmatched += 1
        table[unit_of(name)][cell_kind(cell)] += total
        if cell_kind(cell) == "sequential" and "sdlclkp" not in cell:
            # Synthesis names a register with a load enable $_DFFE_ or $_SDFFE_.
            kind = "enabled" if re.search(r"\$_S?DFFE", name) else "plain"
            registers[unit_of(name)][kind] += total
            registers[unit_of(name)][kind + " count"] += 1

    if unmatched:
        print(f"note: {unmatched} instances of the report are not in the netlist", file=sys.stderr)

    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    total = {kind: sum(table[unit][kind] for unit in units) for kind in KINDS}
    grand = sum(total.values())
    print(f".. Generated by flow/power_table.py from the power check of run {args.run}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [["unit"] + KINDS + ["total", "share"]]:
        print("   * - " + "\n     - ".join(row))
    for unit in units + ["total"]:
        values = [total[kind] if unit == "total" else table[unit][kind] for kind in KINDS]
        row = [f"{value * 1e3:.3f}" for value in values]
        row += [f"{sum(values) * 1e3:.3f}", f"{sum(values) / grand * 100:.1f}%"]
        print("   * - " + "\n     - ".join([unit] + row))

    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - unit\n     - registers with a load enable\n     - their power\n     - other registers\n     - their power")
    for unit in sorted(registers, key=lambda unit: -registers[unit]["enabled"]):
        counts = registers[unit]
        row = [unit, str(counts["enabled count"]), f"{counts['enabled'] * 1e3:.3f}",
               str(counts["plain count"]), f"{counts['plain'] * 1e3:.3f}"]
        print("   * - " + "\n     - ".join(row))


if __name__ == "__main__":
    main()
