#!/usr/bin/env python3
"""Prove the gated RTL equal to a reference RTL register by register, with each clock gate read as an enable."""

import argparse
import json
import os
import re
import subprocess
import sys

GATE_CELL = re.compile(r"sky130_fd_sc_hd__(s?)dlclkp_\d+$")
MACRO_CELL = re.compile(r"sky130_sram_\w+$")
MACRO_PORTS = {"clk0": "csb0", "clk1": "csb1"}
FUNCTIONAL = ("test_mode", "scan_en")
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre", "$sdff": "$sdffe"}
REGISTERS = ("$dff", "$dffe", "$aldff", "$aldffe")

# Kit cells as the RTL instantiates them, as boxes with their ports alone.
BOXES = """\
(* blackbox *) module sky130_fd_sc_hd__sdlclkp_4(input CLK, input GATE, input SCE, output GCLK); endmodule
(* blackbox *) module sky130_sram_2kbyte_1rw1r_32x512_8(input clk0, input csb0, input web0, input [3:0] wmask0,
  input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1,
  output [31:0] dout1); endmodule
(* blackbox *) module sky130_sram_1kbyte_1rw1r_32x256_8(input clk0, input csb0, input web0, input [3:0] wmask0,
  input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [7:0] addr1,
  output [31:0] dout1); endmodule
"""


def fail(message, status=2):
    print(f"GATING PROOF FAIL {message}")
    sys.exit(status)


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish in {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def elaborate(root, files, top, out, name):
    """Read one RTL tree, flatten it and write it as a JSON netlist of word-level cells and flip-flops."""
    boxes = os.path.join(out, "boxes.sv")
    with open(boxes, "w") as handle:
        handle.write(BOXES)
    paths = " ".join(os.path.join(root, path) for path in files)
    script = (f"read_slang -I {os.path.join(root, 'rtl')} {boxes} {paths}; hierarchy -top {top}; proc; flatten; "
              f"memory -nomap; memory_map; chformal -remove; opt_clean; write_json {os.path.join(out, name)}.json")
    run(["yosys", "-p", script], os.path.join(out, f"{name}.log"))
    with open(os.path.join(out, f"{name}.json")) as handle:
        return json.load(handle)


def binary(value, width=32):
    return format(value, f"0{width}b")


class Netlist:
    def __init__(self, design, top):
        self.module = design["modules"][top]
        self.cells = self.module["cells"]
        self.next_bit = 1 + max((bit for net in self.module["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)), default=1)
        self.added = 0

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def add_cell(self, kind, inputs):
        output = self.new_bit()
        ports = dict(inputs)
        ports["Y"] = [output]
        parameters = {"Y_WIDTH": 1}
        for port in inputs:
            parameters[f"{port}_SIGNED"] = 0
            parameters[f"{port}_WIDTH"] = 1
        self.cells[f"$gating_proof${self.added}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: binary(value) for key, value in parameters.items()},
            "port_directions": {**{port: "input" for port in inputs}, "Y": "output"},
            "connections": ports,
        }
        self.added += 1
        return output

    def add_input(self, name):
        bit = self.new_bit()
        self.module["ports"][name] = {"direction": "input", "bits": [bit]}
        self.module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    def add_mux(self, low, high, select, output=None):
        """A one-bit multiplexer, onto a new bit or onto the given one."""
        if output is None:
            output = self.new_bit()
        self.cells[f"$gating_proof${self.added}"] = {
            "hide_name": 1, "type": "$mux", "attributes": {}, "parameters": {"WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": [low], "B": [high], "S": [select], "Y": [output]},
        }
        self.added += 1
        return output

    def registers(self):
        return [(name, cell) for name, cell in self.cells.items()
                if cell["type"].startswith("$") and "CLK" in cell["connections"]]


def read_gates_as_enables(netlist):
    """Every register or SRAM port behind clock gates is clocked by the ungated clock, and the gates' enables,
    each the OR of its enable and its test enable, become the register's enable or the port's select."""
    gate_outputs = {}
    for name, cell in netlist.cells.items():
        if GATE_CELL.match(cell["type"]):
            ports = cell["connections"]
            gate_outputs[ports["GCLK"][0]] = (name, ports["CLK"][0], ports["GATE"][0], ports.get("SCE", ["0"])[0])

    resolved = {}

    def resolve(bit):
        """The ungated clock behind a clock bit, and the enable of the gates on the way (None: no gate)."""
        if bit in resolved:
            return resolved[bit]
        if bit not in gate_outputs:
            resolved[bit] = (bit, None)
            return resolved[bit]
        _, clock, enable, test = gate_outputs[bit]
        base, above = resolve(clock)
        own = netlist.add_cell("$or", {"A": [enable], "B": [test]})
        if above is not None:
            own = netlist.add_cell("$and", {"A": [above], "B": [own]})
        resolved[bit] = (base, own)
        return resolved[bit]

    registers = 0
    ports = 0
    for name, cell in list(netlist.cells.items()):
        kind = cell["type"]
        connections = cell["connections"]
        if MACRO_CELL.match(kind):
            # A macro ignores a clock edge with its select high, so a closed gate is read as a deselect.
            for clock_port, select_port in MACRO_PORTS.items():
                base, enable = resolve(connections[clock_port][0])
                if enable is None:
                    continue
                closed = netlist.add_cell("$not", {"A": [enable]})
                connections[select_port] = [netlist.add_cell("$or", {"A": connections[select_port], "B": [closed]})]
                connections[clock_port] = [base]
                ports += 1
            continue
        if not kind.startswith("$") or "CLK" not in connections:
            continue
        base, enable = resolve(connections["CLK"][0])
        if enable is None:
            continue
        parameters = cell["parameters"]
        if int(parameters.get("CLK_POLARITY", "1"), 2) != 1:
            fail(f"{name} is clocked on the falling edge behind a clock gate")
        if "EN" in connections:
            own = connections["EN"]
            if int(parameters["EN_POLARITY"], 2) != 1:
                own = [netlist.add_cell("$not", {"A": own})]
            connections["EN"] = [netlist.add_cell("$and", {"A": own, "B": [enable]})]
            parameters["EN_POLARITY"] = binary(1)
        else:
            if kind not in WITH_ENABLE:
                fail(f"{name} is a {kind} behind a clock gate, which this check does not read")
            cell["type"] = WITH_ENABLE[kind]
            connections["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            parameters["EN_POLARITY"] = binary(1)
        connections["CLK"] = [base]
        registers += 1
    for name, _, _, _ in gate_outputs.values():
        del netlist.cells[name]
    return len(gate_outputs), registers, ports


def evert_macros(netlist):
    """Every SRAM macro is taken out, and its pins become ports of the top named after the macro instance, so both
    designs compare the macro's inputs and share its outputs."""
    ports = netlist.module["ports"]
    for name, cell in list(netlist.cells.items()):
        if not MACRO_CELL.match(cell["type"]):
            continue
        for pin, bits in cell["connections"].items():
            port = f"{name}.{pin}"
            ports[port] = {"direction": "input" if cell["port_directions"][pin] == "output" else "output", "bits": bits}
            netlist.module["netnames"][port] = {"hide_name": 0, "bits": bits, "attributes": {}}
        del netlist.cells[name]


def hold_functional(netlist):
    """The test inputs are held low, as in the functional mode; in shift every gate is open by its test enable."""
    held = {}
    for port in FUNCTIONAL:
        for bit in netlist.module["ports"].pop(port)["bits"]:
            held[bit] = "0"
    for cell in netlist.cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [held.get(bit, bit) for bit in bits]


def register_bits(netlist):
    """Each register bit with the names of the wires that carry it."""
    bits = {}
    for name, cell in netlist.registers():
        if cell["type"] not in REGISTERS:
            fail(f"{name} is a {cell['type']}, which this check does not read")
        for index, bit in enumerate(cell["connections"]["Q"]):
            bits[bit] = (name, index, set())
    for net, wire in netlist.module["netnames"].items():
        if wire["hide_name"]:
            continue
        for index, bit in enumerate(wire["bits"]):
            if bit in bits:
                bits[bit][2].add(net if len(wire["bits"]) == 1 else f"{net}[{index}]")
    return bits


def pair_registers(reference, design):
    """Register bits pair where the wires that carry them share a name. A register bit that no named wire carries
    pairs with the bit of the same cell in the other design."""
    reference_bits = register_bits(reference)
    design_bits = register_bits(design)
    by_name = {name: bit for bit, (_, _, names) in design_bits.items() for name in names}
    pairs = {}
    unpaired = []
    for bit, (cell, index, names) in reference_bits.items():
        partners = {}
        for name in names:
            if name in by_name:
                partners.setdefault(by_name[name], []).append(name)
        if len(partners) == 1:
            partner, common = next(iter(partners.items()))
            pairs[min(common)] = (bit, partner)
            continue
        other = design.cells.get(cell)
        if not names and other is not None and other["type"] == reference.cells[cell]["type"]:
            pairs[f"{cell}[{index}]"] = (bit, other["connections"]["Q"][index])
            continue
        unpaired.append(min(names) if names else f"{cell}[{index}]")
    taken = {partner for _, partner in pairs.values()}
    extra = [min(names) if names else f"{cell}[{index}]"
             for bit, (cell, index, names) in design_bits.items() if bit not in taken]
    return pairs, sorted(unpaired), sorted(extra)


def cut_registers(netlist, labels):
    """Every register bit becomes an input that carries its present state and an output that carries its next
    state, both named by its pair's label. An asynchronous load takes effect at once and is also the next state."""
    for name, cell in list(netlist.registers()):
        parameters = cell["parameters"]
        connections = cell["connections"]
        if int(parameters.get("CLK_POLARITY", "1"), 2) != 1:
            fail(f"{name} is clocked on the falling edge")
        enable = connections.get("EN", [None])[0]
        if enable is not None and int(parameters["EN_POLARITY"], 2) != 1:
            enable = netlist.add_cell("$not", {"A": [enable]})
        load = connections.get("ALOAD", [None])[0]
        if load is not None and int(parameters["ALOAD_POLARITY"], 2) != 1:
            load = netlist.add_cell("$not", {"A": [load]})
        for index, bit in enumerate(connections["Q"]):
            label = labels[bit]
            state = netlist.add_input(f"state:{label}")
            following = connections["D"][index]
            if enable is not None:
                following = netlist.add_mux(state, following, enable)
            if load is not None:
                value = connections["AD"][index]
                following = netlist.add_mux(following, value, load)
                netlist.add_mux(state, value, load, bit)
            else:
                netlist.add_mux(state, state, "0", bit)
            netlist.module["ports"][f"next:{label}"] = {"direction": "output", "bits": [following]}
        del netlist.cells[name]


def complement_comparisons(source, target):
    """The miter's comparison outputs are high when a pair is equal: invert them, so that every output must stay
    low. The first output is the miter's own trigger."""
    data = open(source, "rb").read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig" or int(header[3]) != 0:
        fail(f"{source} is not a combinational binary AIGER file")
    outputs = int(header[4])
    parts = [data[:end + 1]]
    position = end + 1
    for index in range(outputs):
        end = data.index(b"\n", position)
        literal = int(data[position:end])
        parts.append(b"%d\n" % (literal ^ 1 if index > 0 else literal))
        position = end + 1
    parts.append(data[position:])
    with open(target, "wb") as handle:
        handle.write(b"".join(parts))
    return outputs


def residual_outputs(path, labels):
    """Names of the miter outputs that the sweep left other than constant low."""
    data = open(path, "rb").read()
    lines = data.split(b"\n")
    latches, outputs = int(lines[0].split()[3]), int(lines[0].split()[4])
    literals = [int(line.split()[0]) for line in lines[1 + latches:1 + latches + outputs]]
    return [labels.get(index, f"output {index}").removeprefix("cmp_")
            for index, literal in enumerate(literals) if literal != 0 and index > 0]


def output_names(mapping):
    names = {}
    with open(mapping) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output":
                names[int(fields[1])] = fields[3]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="root of the reference sources, with rtl/ and design.json")
    parser.add_argument("--design", required=True, help="root of the gated sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="dronne_ais")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    netlists = {}
    for name, root in (("reference", args.reference), ("design", args.design)):
        with open(os.path.join(root, "design.json")) as handle:
            files = json.load(handle)["files"]
        netlist = Netlist(elaborate(root, files, args.top, out, name), args.top)
        gates, registers, ports = read_gates_as_enables(netlist)
        evert_macros(netlist)
        hold_functional(netlist)
        print(f"GATING PROOF {name}: {gates} clock gates read as enables of {registers} register cells "
              f"and {ports} SRAM ports")
        netlists[name] = netlist

    pairs, unpaired, extra = pair_registers(netlists["reference"], netlists["design"])
    if unpaired or extra:
        listed = ", ".join((unpaired + extra)[:6])
        fail(f"{len(unpaired)} register bits of the reference and {len(extra)} of the design have no partner, "
             f"such as {listed}")
    cut_registers(netlists["reference"], {reference: label for label, (reference, _) in pairs.items()})
    cut_registers(netlists["design"], {design: label for label, (_, design) in pairs.items()})
    for name, netlist in netlists.items():
        with open(os.path.join(out, f"{name}_cut.json"), "w") as handle:
            json.dump({"modules": {args.top: netlist.module}}, handle)

    # Both designs share every input, the present states of the registers included, and the miter compares each
    # register's next state, each SRAM input and each output of the block. Unknown constants are set to zero in both
    # designs first, and the miter is not told to ignore unknown reference bits, since after that step it would take
    # every pair whose reference bit is low as equal.
    miter = os.path.join(out, "miter")
    script = (f"read_json {out}/reference_cut.json; rename {args.top} reference; "
              f"read_json {out}/design_cut.json; rename {args.top} design; setundef -undriven -zero; setundef -zero; "
              "miter -equiv -flatten -make_outcmp reference design miter; hierarchy -top miter; "
              "opt_merge -share_all; opt_clean -purge; techmap; opt_clean -purge; aigmap; opt_clean -purge; "
              f"setundef -zero; write_aiger -map {miter}.map {miter}_equal.aig")
    run(["yosys", "-q", "-p", script], os.path.join(out, "miter.log"), args.timeout)
    outputs = complement_comparisons(f"{miter}_equal.aig", f"{miter}.aig")
    labels = output_names(f"{miter}.map")

    log = os.path.join(out, "proof.log")
    run(["yosys-abc", "-c", f"read_aiger {miter}.aig; strash; print_stats; fraig; write_aiger {miter}_left.aig; "
         "iprove -v"], log, args.timeout)
    text = open(log).read()
    left = residual_outputs(f"{miter}_left.aig", labels)
    if re.search(r"^UNSATISFIABLE", text, re.M) and not left:
        print(f"GATING PROOF PASS {len(pairs)} register bits paired, {outputs - 1} comparisons of next states, "
              "SRAM inputs and outputs equal in every state in which the pairs are equal, reset values included")
        return
    listed = ", ".join(left[:6]) if left else "none named"
    if re.search(r"^SATISFIABLE", text, re.M):
        fail(f"{len(left)} comparisons differ from the reference, such as {listed} (see {log})", 1)
    fail(f"the proof is undecided, {len(left)} comparisons left, such as {listed} (see {log})")


if __name__ == "__main__":
    main()
