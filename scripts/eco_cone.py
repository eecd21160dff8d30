#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of a module's new and changed registers, from a resynthesized netlist.

Registers are matched by instance name between the released synthesis (--old) and the new one (--new). A register
of the module that is new, or whose next-state cone differs in structure, is copied with its whole combinational
fan-in cone, which ends on registers, macro pins and ports. The result is a Tcl file of data for the layout's ECO
script, which makes the cells and resolves each cone input to the net that its driver has in the routed database.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')
MACROS = ('tl1_bank', 'tl1_sensor')


def lef_directions(paths):
    """Pin directions of every cell in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    """Instances (name: (master, {pin: net})) and ports of a flat gate-level netlist."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    body = text[text.index(';') + 1:]
    instances = {}
    ports = set()
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith('endmodule'):
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'inout'):
            ports.update(name.strip() for name in re.sub(r'\[.*?\]', '', statement.split(None, 1)[1]).split(','))
            continue
        if head in ('wire', 'reg', 'assign'):
            if head == 'assign':
                sys.exit(f'eco_cone: assign statement not handled: {statement[:80]}')
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            sys.exit(f'eco_cone: unparsed statement: {statement[:80]}')
        master, name, pins = match.groups()
        name = name[1:] if name.startswith('\\') else name
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            net = net.strip()
            if net.startswith('\\'):
                net = net[1:].strip()
            connections[pin] = net
        instances[name] = (master, connections)
    return instances, ports


def is_output(directions, master, pin):
    if master in MACROS:
        return pin in ('alarm',) or directions.get((master, pin)) == 'OUTPUT'
    direction = directions.get((master, pin))
    if direction is None:
        sys.exit(f'eco_cone: no direction for {master}/{pin}')
    return direction == 'OUTPUT'


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(directions, master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def leaf(self, net):
        """A cone input: ('reg', name, pin), ('macro', name, pin) or ('port', net), or None inside the cone."""
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if self.is_register(name):
                return ('reg', name, pin)
            if master in MACROS:
                return ('macro', name, pin)
            return None
        if net in self.ports or re.sub(r'\[\d+\]$', '', net) in self.ports:
            return ('port', net)
        sys.exit(f'eco_cone: net {net} has no driver')

    def signature(self, net, memo):
        """The structure of a net's combinational cone, with drive strength and threshold left out."""
        leaf = self.leaf(net)
        if leaf:
            return leaf
        if net in memo:
            return memo[net]
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        function = re.sub(r'_ASAP7_75t_\w+$', '', master)
        function = re.sub(r'x\d+(p\d+)?$', '', function)
        inputs = tuple(sorted((p, self.signature(n, memo)) for p, n in pins.items() if p != pin))
        memo[net] = (function, pin, inputs)
        return memo[net]

    def cone(self, net, gates):
        """Adds the combinational gates behind a net to gates; returns the cone inputs seen."""
        inputs = set()
        stack = [net]
        while stack:
            net = stack.pop()
            leaf = self.leaf(net)
            if leaf:
                inputs.add((net, leaf))
                continue
            name, _ = self.driver[net]
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if (name, pin) != self.driver.get(input_net):
                    stack.append(input_net)
        return inputs


def tcl_list(items):
    return '{' + ' '.join(items) + '}'


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='released synthesized netlist')
    parser.add_argument('--new', required=True, help='resynthesized netlist of the patched RTL')
    parser.add_argument('--module', required=True, help='instance path of the changed module, e.g. u_alarm')
    parser.add_argument('--lef', nargs='+', required=True, help='cell LEF files, for pin directions')
    parser.add_argument('--out', required=True, help='Tcl data file for the ECO script')
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    prefix = args.module + '.'

    # CHANGED REGISTERS
    registers = sorted(name for name in new.instances if name.startswith(prefix) and new.is_register(name))
    removed = sorted(name for name in old.instances if name.startswith(prefix) and old.is_register(name)
                     and name not in new.instances)
    if removed:
        sys.exit(f'eco_cone: registers removed by the patch are not handled: {removed}')
    added = [name for name in registers if name not in old.instances]
    changed = []
    for name in registers:
        if name in added:
            continue
        old_master, old_pins = old.instances[name]
        new_master, new_pins = new.instances[name]
        if old.signature(old_pins['D'], {}) != new.signature(new_pins['D'], {}):
            changed.append(name)
    print(f'eco_cone: {len(registers)} registers in {args.module}: {len(added)} new, {len(changed)} changed')
    for name in added:
        print(f'  new      {name} {new.instances[name][0]}')
    for name in changed:
        print(f'  changed  {name}')
    for name in registers:
        if name not in added and name not in changed:
            print(f'  same     {name}')

    # CONES
    gates = set()
    inputs = set()
    for name in added + changed:
        inputs |= new.cone(new.instances[name][1]['D'], gates)
    gates = sorted(gates, key=lambda name: (new.instances[name][0], name))
    patched = set(added + changed)
    external = sorted({leaf for net, leaf in inputs if not (leaf[0] == 'reg' and leaf[1] in added)})
    for leaf in external:
        if leaf[0] == 'reg' and leaf[1] not in old.instances:
            sys.exit(f'eco_cone: cone input {leaf} is not in the released netlist')
    print(f'eco_cone: {len(gates)} gates in the cones, {len(external)} cone inputs outside them')
    for leaf in external:
        print(f'  input    {" ".join(leaf[1:])}')

    # OUTPUTS
    # A new register's loads outside the patch are the sinks that it takes over in the layout.
    takes_over = {}
    for name in added:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if not is_output(directions, master, pin):
                continue
            outside = [load for load in new.loads.get(net, []) if load[0] not in gates and load[0] not in patched]
            if outside:
                takes_over[name] = (pin, net, outside)
                print(f'  output   {name}/{pin} drives {len(outside)} loads outside the patch')

    # Each register of the module that drove loads outside it and now drives none hands them to a new register
    # that does. The pairing must be unique, with as many loads on each side.
    lost = []
    for name in registers:
        if name in added:
            continue
        master, pins = old.instances[name]
        for pin, net in pins.items():
            if not is_output(directions, master, pin):
                continue
            before = [load for load in old.loads.get(net, []) if not load[0].startswith(prefix)]
            new_net = new.instances[name][1].get(pin)
            after = [load for load in new.loads.get(new_net, []) if load[0] not in gates and load[0] not in patched]
            if before and not after:
                lost.append((name, pin, len(before)))
    if len(lost) != len(takes_over) or len(lost) > 1:
        sys.exit(f'eco_cone: sinks lost by {lost} and taken by {sorted(takes_over)} do not pair')
    take_over = []
    for (old_name, old_pin, count), (new_name, (new_pin, _, outside)) in zip(lost, sorted(takes_over.items())):
        if count != len(outside):
            sys.exit(f'eco_cone: {old_name}/{old_pin} drove {count} loads, {new_name}/{new_pin} drives {len(outside)}')
        take_over.append((new_name, new_pin, old_name, old_pin))
        print(f'  take-over {new_name}/{new_pin} takes the {count} loads of {old_name}/{old_pin}')
    existing = [name for name in registers if name not in added]
    scan_after = take_over[0][2] if take_over else existing[0]

    # TCL DATA
    lines = ['# Written by scripts/eco_cone.py from the released and the resynthesized netlists; not edited by hand.']
    lines.append(f'set eco_module {tcl_word(args.module)}')
    lines.append('set eco_new_registers ' + tcl_list(
        tcl_list([tcl_word(name), new.instances[name][0],
                  tcl_list(f'{pin} {tcl_word(net)}' for pin, net in sorted(new.instances[name][1].items()))])
        for name in added))
    lines.append('set eco_changed_registers ' + tcl_list(
        tcl_list([tcl_word(name), tcl_word(new.instances[name][1]['D'])]) for name in changed))
    lines.append('set eco_gates ' + tcl_list(
        tcl_list([tcl_word(name), new.instances[name][0],
                  tcl_list(f'{pin} {tcl_word(net)}' for pin, net in sorted(new.instances[name][1].items()))])
        for name in gates))
    lines.append('set eco_inputs ' + tcl_list(
        tcl_list([tcl_word(net)] + [tcl_word(part) for part in leaf])
        for net, leaf in sorted(inputs) if not (leaf[0] == 'reg' and leaf[1] in added)))
    lines.append('set eco_outputs ' + tcl_list(
        tcl_list([tcl_word(name), pin, tcl_word(net), str(len(outside))])
        for name, (pin, net, outside) in sorted(takes_over.items())))
    lines.append('set eco_take_over ' + tcl_list(tcl_list(tcl_word(part) for part in entry) for entry in take_over))
    lines.append(f'set eco_scan_after {tcl_word(scan_after)}')
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print(f'eco_cone: wrote {args.out}')


if __name__ == '__main__':
    main()
