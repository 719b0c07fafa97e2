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


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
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
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "port_directions": {**{port: "input" for port in inputs}, "Y": "output"},
            "connections": ports,
        }
        self.added += 1
        return output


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
        if not kind.startswith("$") or "CLK" not in connections or kind in ("$check",):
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
            parameters["EN_POLARITY"] = format(1, "032b")
        else:
            plain = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre", "$sdff": "$sdffe"}
            if kind not in plain:
                fail(f"{name} is a {kind} behind a clock gate, which this check does not read")
            cell["type"] = plain[kind]
            connections["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            parameters["EN_POLARITY"] = format(1, "032b")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="root of the reference sources, with rtl/ and design.json")
    parser.add_argument("--design", required=True, help="root of the gated sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="dronne_ais")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    for name, root in (("reference", args.reference), ("design", args.design)):
        with open(os.path.join(root, "design.json")) as handle:
            files = json.load(handle)["files"]
        netlist = Netlist(elaborate(root, files, args.top, out, name), args.top)
        gates, registers, ports = read_gates_as_enables(netlist)
        evert_macros(netlist)
        print(f"GATING PROOF {name}: {gates} clock gates read as enables of {registers} register cells "
              f"and {ports} SRAM ports")
        with open(os.path.join(out, f"{name}_enables.json"), "w") as handle:
            json.dump({"modules": {args.top: netlist.module}}, handle)

    # Signals pair by name. Each pair's cone is proved with the pairs around it cut, structure first and then by
    # SAT, so that a register is compared with its namesake one step at a time; induction then takes what that
    # leaves. Any pair left unproven fails the check.
    script = (f"read_json {out}/reference_enables.json; rename {args.top} reference; "
              f"read_json {out}/design_enables.json; rename {args.top} design; "
              "async2sync; dffunmap; equiv_make reference design equivalence; hierarchy -top equivalence; "
              "equiv_struct; equiv_simple; equiv_induct -undef; equiv_status")
    log = os.path.join(out, "equivalence.log")
    run(["yosys", "-p", script], log)
    text = open(log).read()
    found = re.findall(r"Found (\d+) \$equiv cells in equivalence:\s*\n\s*Of those cells (\d+) are proven and (\d+) "
                       r"are unproven", text)
    if not found:
        fail(f"no equivalence status in {log}")
    total, proven, unproven = (int(value) for value in found[-1])
    if total == 0:
        fail(f"no pair of signals was compared (see {log})")
    if unproven:
        points = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", text)
        listed = ", ".join(point[0].lstrip("\\") for point in points[:6])
        fail(f"{unproven} of {total} pairs unproven, such as {listed} (see {log})", 1)
    print(f"GATING PROOF PASS {proven} of {total} pairs proven, every register of the gated RTL against its "
          f"namesake in the reference with each clock gate read as an enable")

if __name__ == "__main__":
    main()
