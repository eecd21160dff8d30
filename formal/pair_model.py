#!/usr/bin/env python3
"""Turn the flat Yosys JSON netlist of tl1_bank_pair into the model that the prover reads.

Clock gates: a register clocked by a gate's GCLK takes a new value at a rising edge of CLK exactly when the gate's
latch held ENA | SE in the low phase before it, that is the value of ENA | SE just before the edge. Each such register
is moved to CLK with that enable.

Register pairs: every register of the mutant copy (u_mut) that --keep does not name is merged into its twin in the
original (u_orig). The mutant's logic then reads the original's register, and an assertion demands in every cycle
that the mutant's next value equals the original's. Since the copies start equal, a proof of these assertions holds
the pair equal in every cycle. The kept registers stay the mutant's own and start equal to their twins.
"""

import argparse
import json
import sys

GATE_TYPE = "ICGx1_ASAP7_75t_L"
REGISTER_TYPES = ("$dff", "$dffe")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                                if isinstance(bit, int))

    def bits(self, count):
        first = self.next_bit
        self.next_bit += count
        return list(range(first, first + count))

    def add(self, name, kind, inputs, width, parameters=None):
        """Adds a cell with output Y (or none if width is 0) and returns the output bits."""
        output = self.bits(width)
        directions = {port: "input" for port in inputs}
        connections = dict(inputs)
        if width:
            directions["Y"] = "output"
            connections["Y"] = output
        self.cells[name] = {
            "hide_name": 0,
            "type": kind,
            "parameters": parameters or {},
            "attributes": {"keep": "00000000000000000000000000000001"},
            "port_directions": directions,
            "connections": connections,
        }
        return output


def binary_parameters(**values):
    return {key: format(value, "032b") for key, value in values.items()}


def one_bit(cell, port):
    bits = cell["connections"][port]
    if len(bits) != 1:
        sys.exit(f"FAIL {cell['type']} port {port} is {len(bits)} bits wide")
    return bits[0]


def ungate(netlist):
    cells = netlist.cells
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_TYPE:
            continue
        enable = netlist.add(name + ".enable", "$or",
                             {"A": [one_bit(cell, "ENA")], "B": [one_bit(cell, "SE")]}, 1,
                             binary_parameters(A_SIGNED=0, B_SIGNED=0, A_WIDTH=1, B_WIDTH=1, Y_WIDTH=1))
        gates[one_bit(cell, "GCLK")] = (one_bit(cell, "CLK"), enable[0], name)
        del cells[name]

    moved = 0
    for name, cell in list(cells.items()):
        gated = [port for port, bits in cell["connections"].items() if any(bit in gates for bit in bits)]
        if not gated:
            continue
        if gated != ["CLK"] or cell["type"] not in REGISTER_TYPES:
            sys.exit(f"FAIL gated clock reaches {cell['type']} {name} at {', '.join(gated)}")
        clk, enable, _ = gates[one_bit(cell, "CLK")]
        if cell["type"] == "$dffe":
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                sys.exit(f"FAIL gated register {name} has a low enable")
            enable = netlist.add(name + ".enable", "$and", {"A": [enable], "B": cell["connections"]["EN"]}, 1,
                                 binary_parameters(A_SIGNED=0, B_SIGNED=0, A_WIDTH=1, B_WIDTH=1, Y_WIDTH=1))[0]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = format(1, "032b")
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [clk]
        cell["connections"]["EN"] = [enable]
        moved += 1
    print(f"clock gates: {len(gates)} removed, {moved} registers moved to an enable")


def next_state(netlist, name, cell, state):
    """The bits that the register takes at the next edge, with its own output replaced by state."""
    if cell["type"] == "$dff":
        return cell["connections"]["D"]
    if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
        sys.exit(f"FAIL register {name} has a low enable")
    return netlist.add(name + ".next", "$mux",
                       {"A": state, "B": cell["connections"]["D"], "S": cell["connections"]["EN"]},
                       len(state), binary_parameters(WIDTH=len(state)))


def merge(netlist, keep):
    module = netlist.module
    cells = netlist.cells
    netnames = module["netnames"]

    # REGISTER PAIRS
    # The SystemVerilog reader names every register cell after the variable that it drives, so a mutant register
    # u_mut.X has its twin in the cell of u_orig.X.
    mutant_prefix = "$driver$u_mut."
    original_prefix = "$driver$u_orig."
    driver = {}
    for name, cell in cells.items():
        if cell["type"] in REGISTER_TYPES:
            if not name.startswith("$driver$"):
                sys.exit(f"FAIL register cell {name} is not named after its variable")
            for index, bit in enumerate(cell["connections"]["Q"]):
                driver[bit] = (name, index)

    memories = [name for name in module["memories"] if name.startswith("u_mut.")]
    if memories:
        sys.exit(f"FAIL memories in the mutant copy cannot be merged: {', '.join(memories)}")

    mutant_registers = {name[len(mutant_prefix):]: name for name, cell in cells.items()
                        if cell["type"] in REGISTER_TYPES and name.startswith(mutant_prefix)}
    # A kept name covers the register of that name and the per-element registers of an array (count_q[5])
    def kept(path, name):
        return path == name or path.startswith(name + "[")

    kept_registers = {name: sorted(path for path in mutant_registers if kept(path, name)) for name in keep}
    for name, paths in kept_registers.items():
        if not paths:
            sys.exit(f"FAIL no register u_mut.{name} to keep")

    twin = {}
    kept_bits = 0
    for path, name in mutant_registers.items():
        other = cells.get(original_prefix + path)
        mutant_q = cells[name]["connections"]["Q"]
        if other is None or len(other["connections"]["Q"]) != len(mutant_q):
            sys.exit(f"FAIL register u_mut.{path} has no twin in u_orig")
        if any(kept(path, name) for name in keep):
            kept_bits += len(mutant_q)
            continue
        twin.update(zip(mutant_q, other["connections"]["Q"]))
    mutant_bits = kept_bits + len(twin)

    # NEXT STATE
    # Each mutant register with merged bits is compared with the bits of its twins that the original takes next.
    original_next = {}
    checks = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in REGISTER_TYPES:
            continue
        merged = [index for index, bit in enumerate(cell["connections"]["Q"]) if bit in twin]
        if not merged:
            continue
        state = [twin.get(bit, bit) for bit in cell["connections"]["Q"]]
        mutant_next = next_state(netlist, name, cell, state)
        expected = []
        for index in merged:
            other_name, other_index = driver[twin[cell["connections"]["Q"][index]]]
            if other_name not in original_next:
                other = cells[other_name]
                original_next[other_name] = next_state(netlist, other_name, other, other["connections"]["Q"])
            expected.append(original_next[other_name][other_index])
        label = name.replace("$driver$", "")
        equal = netlist.add(f"{label}.same_next", "$eq",
                            {"A": [mutant_next[index] for index in merged], "B": expected}, 1,
                            binary_parameters(A_SIGNED=0, B_SIGNED=0, A_WIDTH=len(merged), B_WIDTH=len(merged),
                                              Y_WIDTH=1))
        netlist.add(f"{label}.same", "$assert", {"A": equal, "EN": ["1"]}, 0)
        checks += 1

    # The mutant's registers now drive nothing, and every reader takes the twin.
    for cell in cells.values():
        if cell["type"] in REGISTER_TYPES and any(bit in twin for bit in cell["connections"]["Q"]):
            cell["connections"]["Q"] = [netlist.bits(1)[0] if bit in twin else bit
                                        for bit in cell["connections"]["Q"]]
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [twin.get(bit, bit) for bit in bits]
    for net in netnames.values():
        net["bits"] = [twin.get(bit, bit) for bit in net["bits"]]
    for port in module["ports"].values():
        port["bits"] = [twin.get(bit, bit) for bit in port["bits"]]

    # KEPT REGISTERS
    initial = netlist.add("first_cycle", "$initstate", {}, 1)
    for name, paths in kept_registers.items():
        mutant = [bit for path in paths for bit in cells[mutant_prefix + path]["connections"]["Q"]]
        original = [bit for path in paths for bit in cells[original_prefix + path]["connections"]["Q"]]
        equal = netlist.add(f"u_mut.{name}.same_start", "$eq", {"A": mutant, "B": original}, 1,
                            binary_parameters(A_SIGNED=0, B_SIGNED=0, A_WIDTH=len(mutant), B_WIDTH=len(original),
                                              Y_WIDTH=1))
        netlist.add(f"u_mut.{name}.start", "$assume", {"A": equal, "EN": initial}, 0)

    print(f"registers: {mutant_bits} mutant bits, {len(twin)} merged with next-state checks on {checks} "
          f"registers, {kept_bits} kept ({', '.join(keep) or 'none'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--keep", default="", help="comma-separated mutant registers below u_mut that stay its own")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    netlist = Netlist(design["modules"][args.top])
    ungate(netlist)
    merge(netlist, [name for name in args.keep.split(",") if name])

    with open(args.output, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
