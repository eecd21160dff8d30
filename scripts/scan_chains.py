#!/usr/bin/env python3

import argparse
import re
import sys
from collections import deque

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(?P<name>[A-Za-z_][\w$]*)|(?P<other>.)",
    re.S,
)


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> direction
        self.ranges = {}         # name -> (msb, lsb)
        self.instances = []      # (master, name, {pin bit: net bit})
        self.assigns = []        # (target bit, source bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        text = "".join(f"{int(d, 8):03b}" if d not in "xXzZ" else d * 3 for d in digits)
    else:
        text = f"{int(digits):b}"
    text = text.rjust(width, "0")[-width:]
    return [f"constant {bit}" for bit in text]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r}")
        self.at += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        value = self.take()
        return int(value)

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in value:
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.at < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced()
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            elif word in ("parameter", "localparam", "defparam"):
                self.skip_to(";")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        span = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def assignment(self, module):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        for left, right in zip(target, source[-len(target):]):
            module.assigns.append((left, right))

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


# TRACING
# One module with its loads, and the chains of the levels it instantiates
class Level:
    def __init__(self, module, children):
        self.module = module
        self.children = children
        self.loads = {}
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((index, pin))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((None, target))

    def kind(self, index):
        master = self.module.instances[index][0]
        if master in self.children:
            return "level"
        for kind, pattern in (("scan", SCAN_FLOP), ("plain", PLAIN_FLOP), ("gate", CLOCK_GATE),
                              ("buffer", BUFFER), ("inverter", INVERTER)):
            if pattern.match(master):
                return kind
        return "other"

    # Nets reached from start through buffers, inverters and assigns, each with its inversion, and the pins that
    # stop the search
    def forward(self, start, stop):
        seen = {start: 0}
        queue = deque([start])
        reached = []
        while queue:
            net = queue.popleft()
            parity = seen[net]
            for index, pin in self.loads.get(net, []):
                if index is None:
                    following = [(pin, parity)]
                else:
                    kind = self.kind(index)
                    pins = self.module.instances[index][2]
                    if kind == "buffer" and pin == "A":
                        following = [(pins.get("Y"), parity)]
                    elif kind == "inverter" and pin == "A":
                        following = [(pins.get("Y"), parity ^ 1)]
                    else:
                        if stop(kind, pin):
                            reached.append((index, pin, parity))
                        following = []
                for after, inverted in following:
                    if after is not None and after not in seen:
                        seen[after] = inverted
                        queue.append(after)
        return seen, reached


def port_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Gives {scan_in bit: (scan_out bit or None, flops, inverted)} for one level
def trace(level, prefix, problems):
    module = level.module
    width_in = len(module.bits("scan_in")) if "scan_in" in module.ports else 0
    width_out = len(module.bits("scan_out")) if "scan_out" in module.ports else 0
    if width_in == 0 or width_in != width_out:
        problems.append(f"{prefix}scan_in and scan_out missing or of different widths")
        return {}

    def is_stop(kind, pin):
        return (kind == "scan" and pin == "SI") or (kind == "level" and pin.startswith("scan_in["))

    owner = {}
    chains = {}
    ended = {}
    for chain in range(width_in):
        net = f"scan_in[{chain}]"
        flops = 0
        inverted = 0
        end = None
        while True:
            seen, reached = level.forward(net, is_stop)
            outputs = [(bit, parity) for bit, parity in seen.items()
                       if port_bit(bit)[0] == "scan_out" and module.ports.get("scan_out") == "output"]
            steps = reached + [(None, bit, parity) for bit, parity in outputs]
            if len(steps) != 1:
                what = "ends nowhere" if not steps else f"forks to {len(steps)} ends"
                problems.append(f"{prefix}chain {chain}: {what} after {flops} flops at net {net}")
                break
            index, pin, parity = steps[0]
            inverted ^= parity
            if index is None:
                end = port_bit(pin)[1]
                break
            master, name, pins = module.instances[index]
            place = name if level.kind(index) == "scan" else f"{name}.{pin}"
            if place in owner:
                problems.append(f"{prefix}chain {chain}: reaches {place} again, which is on chain {owner[place]}")
                break
            owner[place] = chain
            if level.kind(index) == "scan":
                flops += 1
                inverted ^= 1
                net = pins.get("QN")
                if net is None:
                    problems.append(f"{prefix}chain {chain}: scan flop {name} has no QN net")
                    break
            else:
                inner = level.children[master]
                bit = port_bit(pin)[1]
                out_bit, inner_flops, inner_inverted = inner.get(bit, (None, 0, 0))
                if out_bit is None:
                    problems.append(f"{prefix}chain {chain}: broken inside {name} ({master} scan_in[{bit}])")
                    break
                flops += inner_flops
                inverted ^= inner_inverted
                net = pins.get(f"scan_out[{out_bit}]")
                if net is None:
                    problems.append(f"{prefix}chain {chain}: {name} scan_out[{out_bit}] is open")
                    break
        if end is not None:
            if end != chain:
                problems.append(f"{prefix}chain {chain}: scan_in[{chain}] ends at scan_out[{end}]")
            if end in ended:
                problems.append(f"{prefix}chain {chain}: scan_out[{end}] is reached by chain {ended[end]} too")
            ended[end] = chain
            if flops == 0:
                problems.append(f"{prefix}chain {chain}: holds no flop")
        chains[chain] = (end, flops, inverted)

    # every scan flop on a chain, every flop a scan flop
    unreached = []
    plain = []
    for index, (master, name, pins) in enumerate(module.instances):
        kind = level.kind(index)
        if kind == "scan" and name not in owner:
            unreached.append(name)
        elif kind == "level":
            unreached += [f"{name}.{pin}" for pin in pins if pin.startswith("scan_in[") and f"{name}.{pin}" not in owner]
        elif kind == "plain":
            plain.append(name)
    if unreached:
        problems.append(f"{prefix}{len(unreached)} scan flops or level inputs on no chain, for example {', '.join(unreached[:3])}")
    if plain:
        problems.append(f"{prefix}{len(plain)} flops without scan, for example {', '.join(plain[:3])}")

    # scan enable
    seen, reached = level.forward("scan_en", lambda kind, pin: (kind in ("scan", "gate") and pin == "SE")
                                  or (kind == "level" and pin == "scan_en"))
    enabled = {(index, pin): parity for index, pin, parity in reached}
    wrong = []
    counts = {"scan": 0, "gate": 0, "level": 0}
    for index, (master, name, pins) in enumerate(module.instances):
        kind = level.kind(index)
        pin = {"scan": "SE", "gate": "SE", "level": "scan_en"}.get(kind)
        if pin is None:
            continue
        if enabled.get((index, pin)) != 0:
            wrong.append(f"{name}.{pin}")
        else:
            counts[kind] += 1
    if wrong:
        problems.append(f"{prefix}{len(wrong)} scan enable pins do not follow scan_en, for example {', '.join(wrong[:3])}")
    print(f"{prefix}scan_en reaches {counts['scan']} scan flops, {counts['gate']} clock gates "
          f"and {counts['level']} instances of a level")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", help="write 'bit flops inverted' lines for the testbench")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        try:
            with open(path) as handle:
                modules.update(Parser(handle.read()).modules())
        except (OSError, SyntaxError, IndexError, ValueError) as error:
            print(f"FAIL cannot read {path}: {error}")
            return 1
    if arguments.top not in modules:
        print(f"FAIL no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1

    # levels below the top first
    problems = []
    traced = {}

    def level_of(name):
        module = modules[name]
        used = {master for master, _, _ in module.instances if master in modules and master != name}
        children = {}
        for child in sorted(used):
            if "scan_in" in modules[child].ports:
                if child not in traced:
                    traced[child] = trace(level_of(child), f"{child}: ", problems)
                children[child] = traced[child]
        return Level(module, children)

    top = level_of(arguments.top)
    chains = trace(top, "", problems)
    for child, inner in traced.items():
        lengths = ", ".join(str(flops) for _, flops, _ in inner.values())
        print(f"level {child}: {len(inner)} chains of {lengths} flops")

    for chain, (end, flops, inverted) in sorted(chains.items()):
        state = "ends" if end is not None else "broken"
        print(f"chain {chain}: scan_in[{chain}] to scan_out[{end}], {flops} flops, "
              f"{'inverting' if inverted else 'not inverting'} ({state})")
    for problem in problems:
        print(f"FAIL {problem}")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            for chain, (end, flops, inverted) in sorted(chains.items()):
                handle.write(f"{chain} {flops} {inverted}\n")

    total = sum(flops for _, flops, _ in chains.values())
    print(f"scan chains of {arguments.top}: {len(chains)} chains, {total} flops, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
