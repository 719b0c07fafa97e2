"""Find the registers and ports whose logic a patched netlist changes, and the cells that must be added to bring
that logic into the routed database. Nets whose function the released netlist already has are reused."""

import argparse
import fnmatch
import hashlib
import json
import re
import sys

INSTANCE = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(')
CONNECTION = re.compile(r'\.(\w+)\((\\\S+ |[^()\s]*)\s*\)')
# Buffers pass a net's logic on unchanged, so they are seen through.
BUFFER = re.compile(r'sky130_fd_sc_hd__(buf|clkbuf)_\d+$')
INVERTER = re.compile(r'sky130_fd_sc_hd__(inv|clkinv)_\d+$')
# A changed register keeps its clock and asynchronous controls; only its data inputs are patched.
CONTROL_PINS = {'CLK', 'CLK_N', 'GATE', 'GATE_N', 'RESET_B', 'SET_B'}
SYMMETRIC = re.compile(r'__(and|or|nand|nor|xor|xnor)\d$')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;')


def clean(name):
    return name.strip().lstrip('\\').strip()


def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state."""
    pins = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                pins[cell] = {}
                continue
            if cell is None:
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and pin is not None:
                pins[cell][pin] = found.group(1)
                pin = None
                continue
            if re.match(r'\s*(ff|latch|ff_bank|statetable)\s*\(', line) or 'clock_gating_integrated_cell' in line:
                sequential.add(cell)
    return pins, sequential


def read_netlist(path):
    """Instances with their connections, and the top's ports."""
    instances = {}
    ports = {}
    text = open(path).read()
    for statement in text.split(';'):
        statement = statement.strip()
        found = PORT.match(statement + ';')
        if found:
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f'{name}[{bit}]'] = direction
            continue
        found = INSTANCE.match(statement)
        if not found:
            continue
        connections = {}
        for pin, net in CONNECTION.findall(statement):
            if net.strip():
                connections[pin] = clean(net)
        instances[clean(found.group(2))] = (found.group(1), connections)
    return instances, ports


class Netlist:
    def __init__(self, path, pins, sequential):
        self.instances, self.ports = read_netlist(path)
        self.pins = pins
        self.sequential = sequential
        self.driver = {}
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if pins[cell].get(pin) == 'output':
                    self.driver[net] = (name, pin)
        self.memo = {}

    def inputs(self, name):
        cell, connections = self.instances[name]
        return sorted((pin, net) for pin, net in connections.items() if self.pins[cell].get(pin) == 'input')

    def inverted_input(self, name):
        """For the second inverter of a pair, the net ahead of the first."""
        if not INVERTER.match(self.instances[name][0]):
            return None
        source = self.driver.get(self.inputs(name)[0][1])
        if source is None or not INVERTER.match(self.instances[source[0]][0]):
            return None
        return self.inputs(source[0])[0][1]

    def is_register(self, name):
        return self.instances[name][0] in self.sequential

    def signature(self, net):
        """A hash of the net's logic back to registers and ports; equal hashes mean equal logic."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = digest('port', current if current in self.ports else 'undriven:' + current)
                stack.pop()
                continue
            name, pin = source
            if self.is_register(name):
                self.memo[current] = digest('register', name, pin)
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.inputs(name) if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            cell = self.instances[name][0]
            if BUFFER.match(cell):
                self.memo[current] = self.memo[self.inputs(name)[0][1]]
                stack.pop()
                continue
            inner = self.inverted_input(name)
            if inner is not None:
                if inner not in self.memo:
                    stack.append(inner)
                    continue
                self.memo[current] = self.memo[inner]
                stack.pop()
                continue
            # Drive strength is left out, and the inputs of a symmetric gate are taken in any order.
            function = re.sub(r'_\d+$', '', cell)
            inputs = [(input_pin, self.memo[input_net]) for input_pin, input_net in self.inputs(name)]
            if SYMMETRIC.search(function):
                inputs = sorted(('', value) for _, value in inputs)
            parts = [function, pin] + [f'{input_pin}={value}' for input_pin, value in inputs]
            self.memo[current] = digest(*parts)
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Register inputs and output ports, with the signature of what drives each."""
        found = {}
        for name in self.instances:
            if self.is_register(name):
                for pin, net in self.inputs(name):
                    found[(name, pin)] = self.signature(net)
        for port, direction in self.ports.items():
            if direction == 'output':
                found[('port', port)] = self.signature(port)
        return found


def tcl_value(value):
    """A JSON value as a Tcl list or dict, each element braced."""
    if isinstance(value, dict):
        return '{' + ' '.join(f'{{{key}}} {tcl_value(item)}' for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_value(item) for item in value) + '}'
    return '{' + str(value) + '}'


def digest(*parts):
    return hashlib.sha1('|'.join(parts).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True, help='netlist of the released synthesis')
    parser.add_argument('--patched', required=True, help='netlist of the patched synthesis')
    parser.add_argument('--layout-netlist', required=True, help='netlist written from the released layout')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--register', action='append', required=True, help='pattern of a changed register')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    pins, sequential = read_liberty(arguments.liberty)
    released = Netlist(arguments.released, pins, sequential)
    patched = Netlist(arguments.patched, pins, sequential)
    layout = Netlist(arguments.layout_netlist, pins, sequential)

    # The registers that the patch changes, given by name patterns; the equivalence checks on the result find any
    # that the list leaves out.
    changed = []
    for name in sorted(patched.instances):
        if patched.is_register(name) and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.register):
            changed.extend((name, pin) for pin, _ in patched.inputs(name))
    if not changed:
        sys.exit('ECO no register of the patched netlist matches the given patterns')

    # Nets of the released layout by the logic that drives them. Repair renames and inverts nets, so the layout's
    # own netlist is read, not the released synthesis.
    reusable = {}
    for net in layout.driver:
        if not layout.is_register(layout.driver[net][0]):
            reusable.setdefault(layout.signature(net), net)

    new_registers = sorted({name for name, _ in changed if name not in released.instances})
    changed_registers = {name for name, _ in changed}

    # A clock or asynchronous control that also reaches a register that the patch leaves alone is that register's
    # own net in the layout, since those pins keep their function.
    kept_loads = {}
    for name, (cell, connections) in patched.instances.items():
        if patched.is_register(name) and name in released.instances and name not in changed_registers:
            for pin, net in connections.items():
                if pin in CONTROL_PINS:
                    kept_loads.setdefault(net, {'register_pin': name, 'pin': pin})
    cells = []
    copied = {}

    def resolve(net):
        if patched.ports.get(net) == 'input':
            return {'port': net}
        if net in kept_loads and not patched.driver.get(net, ('', ''))[0] in changed_registers:
            return kept_loads[net]
        name, pin = patched.driver[net]
        if patched.is_register(name):
            return {'register': name, 'pin': pin}
        if BUFFER.match(patched.instances[name][0]):
            return resolve(patched.inputs(name)[0][1])
        signature = patched.signature(net)
        if signature in reusable:
            return {'net': reusable[signature]}
        if net not in copied:
            new_name = f'{arguments.prefix}{len(cells)}'
            copied[net] = new_name
            cell = {'name': new_name, 'master': patched.instances[name][0], 'from': name, 'pins': {}}
            cells.append(cell)
            cell['pins'][pin] = {'new': new_name + '_' + pin}
            for input_pin, input_net in patched.inputs(name):
                cell['pins'][input_pin] = resolve(input_net)
        return {'new': copied[net] + '_' + pin}

    registers = []
    for name in new_registers:
        master, connections = patched.instances[name]
        entry = {'name': name, 'master': master, 'pins': {}, 'outputs': {}}
        for pin, net in connections.items():
            if pins[master].get(pin) == 'input':
                entry['pins'][pin] = resolve(net)
            else:
                entry['outputs'][pin] = net
        registers.append(entry)

    endpoints = []
    for name, pin in changed:
        if name in new_registers or pin in CONTROL_PINS:
            continue
        net = patched.instances[name][1][pin]
        endpoints.append({'register': name, 'pin': pin, 'net': resolve(net)})

    result = {
        'changed': [f'{name}/{pin}' if name != 'port' else pin for name, pin in changed],
        'registers': registers,
        'cells': cells,
        'endpoints': endpoints,
    }
    json.dump(result, open(arguments.out, 'w'), indent=1)
    with open(re.sub(r'\.json$', '', arguments.out) + '.tcl', 'w') as handle:
        handle.write('# Generated by flow/eco_cones.py from the patched and released netlists.\n')
        handle.write(f'set patch {tcl_value(result)}\n')
    print(f'ECO {len(changed_registers)} changed registers, {len(registers)} new registers, {len(cells)} new cells')
    for item in result['changed'][:40]:
        print(f'ECO changed {item}')


if __name__ == '__main__':
    main()
