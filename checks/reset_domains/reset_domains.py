import argparse
import re
import sys
from collections import deque
from pathlib import Path

VERDICT = "RESET DOMAINS"
EXAMPLES = 3


# LIBERTY
# Only what the trace needs: pin directions and functions, the clock, clear and preset pins of each flip-flop, and
# the pins of each integrated clock gate.

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pins = set()
        self.async_pins = set()
        self.functions = {}


GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    for line in open(path):
        opened = GROUP_OPEN.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).split(",")[0].strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif kind in ("pin", "bus") and cell is not None and "pin" not in stack[:-1] and "bus" not in stack[:-1]:
                pin = name.split("[")[0]
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell.sequential = True
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "direction" and pin is not None:
                    cell.directions[pin] = value
                elif key == "function" and pin is not None and stack and stack[-1] in ("pin", "bus"):
                    cell.functions[pin] = value
                elif key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif key in ("clocked_on", "enable") and stack and stack[-1] in ("ff", "latch"):
                    cell.clock_pins.update(IDENTIFIER.findall(value))
                elif key in ("clear", "preset") and stack and stack[-1] in ("ff", "latch"):
                    cell.async_pins.update(IDENTIFIER.findall(value))
        for _ in range(line.count("}")):
            if not stack:
                break
            kind = stack.pop()
            if kind in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                pin = None
            elif kind == "cell":
                cell = None
    return cells


# NETLIST
# A flat netlist of cell instances with one pin connection a line, as the synthesis writes it.

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    nets = []
    for part in parts:
        part = part.strip()
        if not part or re.match(r"^\d+'[bhd]", part):
            continue
        nets.append(net_name(part))
    return nets


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def read_netlist(path):
    instances = []
    inputs = set()
    current = None
    for number, line in enumerate(open(path), 1):
        if current is None:
            port = PORT.match(line)
            if port and port.group(1) == "input":
                if port.group(2) is None:
                    inputs.add(port.group(4))
                else:
                    high, low = int(port.group(2)), int(port.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add("%s[%d]" % (port.group(4), bit))
                continue
            started = INSTANCE.match(line)
            if started and started.group(1) not in ("module", "input", "output", "wire", "inout"):
                current = Instance(started.group(1), net_name(started.group(2)))
            continue
        if line.strip() == ");":
            instances.append(current)
            current = None
            continue
        connection = CONNECTION.match(line)
        if not connection:
            raise ValueError("%s:%d: connection not read: %s" % (path, number, line.strip()))
        current.pins[connection.group(1)] = split_nets(connection.group(2))
    if current is not None:
        raise ValueError("%s: instance %s not closed" % (path, current.name))
    return instances, inputs


# FUNCTIONAL MODE
# The trace follows only inputs that can change a gate's output with test_mode and scan_en low, so that the scan
# bypass of a reset synchronizer, which passes the pin only in shift, is not read as a path in the functional mode.
FUNCTIONAL_CONSTANTS = {"test_mode": 0, "scan_en": 0}
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!&|+*^()])")


def compile_function(text):
    """A Liberty boolean function as a Python function of a dict of pin values, with its pin names."""
    python = []
    names = []
    position = 0
    while position < len(text):
        token = FUNCTION_TOKEN.match(text, position)
        if token is None:
            if text[position:].strip():
                raise ValueError("function not read: %s" % text)
            break
        position = token.end()
        word = token.group(1)
        if word in ("&", "*"):
            python.append(" and ")
        elif word in ("|", "+"):
            python.append(" or ")
        elif word == "^":
            python.append(" != ")
        elif word == "!":
            python.append(" not ")
        elif word in ("(", ")"):
            python.append(word)
        elif word in ("0", "1"):
            python.append(" %s " % ("True" if word == "1" else "False"))
        else:
            if word not in names:
                names.append(word)
            python.append(" bool(values[%r]) " % word)
    code = compile("".join(python).strip(), "<liberty>", "eval")
    return (lambda values: int(bool(eval(code, {}, {"values": values})))), names


def functional_constants(design):
    """Nets held constant in the functional mode, from the constant ports, tie cells and the gates they reach."""
    constants = {}
    for port, value in FUNCTIONAL_CONSTANTS.items():
        if port in design.inputs:
            constants[port] = value
    changed = True
    while changed:
        changed = False
        for instance in design.instances.values():
            if design.kind(instance) != "logic":
                continue
            for pin, nets in instance.pins.items():
                if not nets or nets[0] in constants:
                    continue
                function = design.function(instance, pin)
                if function is None:
                    continue
                evaluate, names = function
                known = {name: constants[instance.pins[name][0]] for name in names
                         if instance.pins.get(name) and instance.pins[name][0] in constants}
                free = [name for name in names if name not in known]
                if len(free) > 8:
                    continue
                results = set()
                for bits in range(1 << len(free)):
                    values = dict(known)
                    values.update({name: (bits >> index) & 1 for index, name in enumerate(free)})
                    results.add(evaluate(values))
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    constants[nets[0]] = results.pop()
                    changed = True
    return constants


def sensitive_pins(design, instance, constants):
    """Input pins of a logic instance that can change one of its outputs, given the constant nets."""
    pins = set()
    found_function = False
    for pin in instance.pins:
        function = design.function(instance, pin)
        if function is None:
            continue
        found_function = True
        evaluate, names = function
        known = {name: constants[instance.pins[name][0]] for name in names
                 if instance.pins.get(name) and instance.pins[name][0] in constants}
        free = [name for name in names if name not in known]
        if len(free) > 8:
            pins.update(free)
            continue
        for name in free:
            others = [other for other in free if other != name]
            for bits in range(1 << len(others)):
                values = dict(known)
                values.update({other: (bits >> index) & 1 for index, other in enumerate(others)})
                values[name] = 0
                low = evaluate(values)
                values[name] = 1
                if evaluate(values) != low:
                    pins.add(name)
                    break
    if not found_function:
        return None
    return pins


# DESIGN GRAPH

class Design:
    def __init__(self, instances, inputs, cells):
        self.instances = {instance.name: instance for instance in instances}
        self.inputs = inputs
        self.cells = cells
        self.driver = {}
        unknown = sorted({instance.cell for instance in instances if instance.cell not in cells})
        if unknown:
            raise ValueError("cells missing from the Liberty files: %s" % ", ".join(unknown))
        for instance in instances:
            cell = cells[instance.cell]
            for pin, nets in instance.pins.items():
                if cell.directions.get(pin) == "output":
                    for net in nets:
                        self.driver[net] = instance
        self.compiled = {}
        self.sensitive = {}
        self.constants = functional_constants(self)

    def function(self, instance, pin):
        cell = self.cells[instance.cell]
        if cell.directions.get(pin) != "output" or pin not in cell.functions:
            return None
        key = (cell.name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.functions[pin])
        return self.compiled[key]

    def kind(self, instance):
        cell = self.cells[instance.cell]
        if cell.clock_gate:
            return "gate"
        if cell.sequential or not cell.name.startswith("sky130_fd_sc_"):
            return "register"
        return "logic"

    def input_nets(self, instance, pins=None):
        cell = self.cells[instance.cell]
        for pin, nets in instance.pins.items():
            if cell.directions.get(pin) == "input" and (pins is None or pin in pins):
                for net in nets:
                    yield pin, net

    def source_of(self, net):
        """The register, port or undriven net at which a backward trace stops, or None for logic."""
        instance = self.driver.get(net)
        if instance is None:
            base = net.split("[")[0]
            return "port " + net if net in self.inputs or base in self.inputs else "undriven " + net
        if self.kind(instance) == "register":
            return instance.name
        return None

    def trace(self, starts, through_gates):
        """Backward trace through logic (and clock gates when asked) from the given nets. Returns each source with
        the net at which it was reached, and the net links back towards the start."""
        towards = {net: None for net in starts}
        queue = deque(starts)
        sources = {}
        while queue:
            net = queue.popleft()
            source = self.source_of(net)
            if source is not None:
                sources.setdefault(source, net)
                continue
            instance = self.driver[net]
            if self.kind(instance) == "gate" and not through_gates:
                sources.setdefault(instance.name, net)
                continue
            if instance.name not in self.sensitive:
                self.sensitive[instance.name] = sensitive_pins(self, instance, self.constants)
            pins = self.sensitive[instance.name]
            for pin, before in self.input_nets(instance):
                if pins is not None and pin not in pins:
                    continue
                if before not in towards:
                    towards[before] = net
                    queue.append(before)
        return sources, towards

    def path(self, source_net, towards):
        steps = []
        net = source_net
        while net is not None:
            instance = self.driver.get(net)
            steps.append(instance.name if instance is not None else net)
            net = towards[net]
        return steps


# RESETS
# A register is cleared or set by a reset when its clear or preset pin is reached through logic from the reset pin,
# or from the output of a register that the same reset clears or sets, such as the stages of its synchronizer.

def asynchronous_registers(design, port):
    traced = {}
    for instance in design.instances.values():
        cell = design.cells[instance.cell]
        if design.kind(instance) == "register" and cell.async_pins:
            starts = [net for _, net in design.input_nets(instance, cell.async_pins)]
            traced[instance.name] = set(design.trace(starts, False)[0])
    cleared = set()
    changed = True
    while changed:
        changed = False
        for name, sources in traced.items():
            if name not in cleared and ("port " + port in sources or sources & cleared):
                cleared.add(name)
                changed = True
    return cleared


# GROUPS

def read_groups(path):
    groups = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError("%s:%d: three tab-separated fields expected: %s" % (path, number, line))
        name, reset, patterns = fields
        groups.append((name.strip(), reset.strip(), [p.strip() for p in patterns.split(",") if p.strip()]))
    if not groups:
        raise ValueError("%s: no group" % path)
    return groups


def pattern_regex(pattern):
    """Instance-name pattern in which only * is a wildcard, so that the brackets of bit names stay literal."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def check_group(design, name, reset, patterns, cleared_by):
    expressions = [pattern_regex(pattern) for pattern in patterns]
    members = sorted((instance for instance in design.instances.values()
                      if design.kind(instance) == "register" and instance.cell.startswith("sky130_fd_sc_")
                      and any(expression.match(instance.name) for expression in expressions)),
                     key=lambda instance: instance.name)
    lines = []
    if not members:
        lines.append("  no register matches %s" % ", ".join(patterns))
        return False, lines, 0
    forbidden = cleared_by[reset]
    exempt = 0
    failing = []
    for instance in members:
        if instance.name in forbidden:
            exempt += 1
            continue
        cell = design.cells[instance.cell]
        data = [net for pin, net in design.input_nets(instance)
                if pin not in cell.clock_pins and pin not in cell.async_pins]
        clock = [net for _, net in design.input_nets(instance, cell.clock_pins)]
        found = []
        for starts, through_gates, role in ((data, False, "data"), (clock, True, "clock enable")):
            sources, towards = design.trace(starts, through_gates)
            for source, net in sorted(sources.items()):
                if source == "port " + reset or source in forbidden:
                    found.append((role, source, design.path(net, towards)))
        if found:
            failing.append((instance, found))
    kept = len(members) - exempt
    lines.append("  %d registers, %d cleared by %s, %d kept, %d with a cone that reaches %s" % (
        len(members), exempt, reset, kept, len(failing), reset))
    for instance, found in failing[:EXAMPLES]:
        sources = sorted({source for _, source, _ in found})
        lines.append("  %s: %d sources set or cleared by %s, %s" % (
            instance.name, len(sources), reset, ", ".join(sources[:4]) + (" ..." if len(sources) > 4 else "")))
        role, source, steps = found[0]
        lines.append("    %s path: %s -> %s" % (role, " -> ".join(steps), instance.name))
    if len(failing) > EXAMPLES:
        lines.append("  and %d more registers" % (len(failing) - EXAMPLES))
    return not failing, lines, len(members)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--groups", required=True, type=Path)
    parser.add_argument("--liberty", required=True, type=Path, action="append")
    args = parser.parse_args(argv)
    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        instances, inputs = read_netlist(args.netlist)
        design = Design(instances, inputs, cells)
        groups = read_groups(args.groups)
        resets = sorted({reset for _, reset, _ in groups})
        for reset in resets:
            if reset not in inputs:
                raise ValueError("reset %s is not an input of the netlist" % reset)
    except (OSError, ValueError) as problem:
        print("%s FAIL could not run: %s" % (VERDICT, problem))
        return 1

    cleared_by = {reset: asynchronous_registers(design, reset) for reset in resets}
    for reset in resets:
        print("reset %s clears or sets %d registers asynchronously" % (reset, len(cleared_by[reset])))
    failed = []
    registers = 0
    for name, reset, patterns in groups:
        passed, lines, count = check_group(design, name, reset, patterns, cleared_by)
        registers += count
        print("group %s against %s: %s" % (name, reset, "pass" if passed else "FAIL"))
        for line in lines:
            print(line)
        if not passed:
            failed.append(name)
    if failed:
        print("%s FAIL %d of %d groups: %s" % (VERDICT, len(failed), len(groups), "; ".join(failed)))
        return 1
    print("%s PASS %d groups, %d registers" % (VERDICT, len(groups), registers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
