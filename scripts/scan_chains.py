#!/usr/bin/env python3

import argparse
import re
import sys
from collections import deque, namedtuple

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^N?AND\d+x\w*_ASAP7_75t_\w+$")
AND_OR_GATE = re.compile(r"^AOI?\d+x\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)x\w*_ASAP7_75t_\w+$")
CELL_OUTPUTS = ("Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN")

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
# One module with its loads and drivers, and the chains of the levels it instantiates
class Level:
    def __init__(self, module, children, modules):
        self.module = module
        self.children = children
        self.loads = {}
        self.drivers = {}
        for index, (master, name, pins) in enumerate(module.instances):
            outputs = modules[master].ports if master in modules else {}
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((index, pin))
                if outputs.get(port_bit(pin)[0], "output" if pin in CELL_OUTPUTS else "") == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((None, target))
            self.drivers.setdefault(target, []).append((None, source))

    def kind(self, index):
        master = self.module.instances[index][0]
        if master in self.children:
            return "level"
        for kind, pattern in (("scan", SCAN_FLOP), ("plain", PLAIN_FLOP), ("gate", CLOCK_GATE),
                              ("buffer", BUFFER), ("inverter", INVERTER), ("and", AND_GATE),
                              ("and", AND_OR_GATE), ("tie", TIE)):
            if pattern.match(master):
                return kind
        return "other"

    # What drives a net, back through buffers, inverters and assigns: (kind, detail, inversion) with kind port,
    # tie (detail 0 or 1 before the inversion), cell or none
    def source(self, net):
        parity = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net.startswith("constant "):
                return "tie", net[-1], parity
            if self.module.ports.get(port_bit(net)[0]) == "input":
                return "port", net, parity
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return "none", f"{len(drivers)} drivers" if drivers else "no driver that the tracer knows", parity
            index, pin = drivers[0]
            if index is None:
                net = pin
                continue
            master, name, pins = self.module.instances[index]
            kind = self.kind(index)
            if kind == "tie":
                return "tie", "1" if master.startswith("TIEHI") else "0", parity
            if kind not in ("buffer", "inverter") or "A" not in pins:
                return "cell", f"{name} ({master})", parity
            parity ^= kind == "inverter"
            net = pins["A"]
        return "none", "a loop", parity

    # How a side input of a gate behaves in shift: enable (true scan_en), a constant 0 or 1, or a reason
    def side(self, pin, net):
        kind, detail, parity = self.source(net)
        if kind == "tie":
            if detail in "01":
                return int(detail) ^ parity, f"{pin} is on tie net {net}"
            return None, f"{pin} is on net {net}, an unknown constant"
        if kind == "port" and detail == "scan_en":
            if parity:
                return None, f"{pin} is on net {net}, which carries scan_en inverted"
            return "enable", f"{pin} follows scan_en"
        if kind == "port":
            return None, f"{pin} is on net {net}, from the input {detail}"
        if kind == "cell":
            return None, f"{pin} is on the functional net {net}, driven by {detail}"
        return None, f"{pin} is on net {net}, which has {detail}"

    # An AND-type gate passes the chain on pin while scan_en is 1 where the pin's own term holds true scan_en
    # and otherwise constant 1, and every other term holds a constant 0. Gives (True, inversion) or (False, reason).
    def gate_pass(self, index, pin):
        master, name, pins = self.module.instances[index]
        terms = {}
        for other, net in pins.items():
            if other not in CELL_OUTPUTS:
                terms.setdefault(other[0] if AND_OR_GATE.match(master) else "", []).append(other)
        term = pin[0] if AND_OR_GATE.match(master) else ""
        reasons = []
        enabled = []
        high = []
        for other in terms[term]:
            if other == pin:
                continue
            value, text = self.side(other, pins[other])
            if value == "enable":
                enabled.append(text)
            elif value == 1:
                high.append(text)
            else:
                reasons.append(text)
        if not enabled and not reasons:
            reasons += [f"{text}, not on scan_en" for text in high] or [f"no input beside {pin} follows scan_en"]
        for group, members in sorted(terms.items()):
            if group == term:
                continue
            sides = [self.side(other, pins[other]) for other in members]
            if not any(value == 0 for value, _ in sides):
                reasons.append(f"{' and '.join(members)} hold no tie-low net ({', '.join(text for _, text in sides)})")
        if reasons:
            return False, f"{name} ({master}) does not pass it: {', '.join(reasons)}"
        return True, int(master.startswith(("NAND", "AOI")))

    # Nets reached from start through buffers, inverters and assigns (and, with gates, the AND-type gates that
    # scan_en opens), each with its inversion and the gates passed, the pins that stop the search, and the gates
    # that would lead to a stop but do not pass
    def forward(self, start, stop, gates=False):
        seen = {start: 0}
        through = {start: ()}
        queue = deque([start])
        reached = []
        blocked = []
        while queue:
            net = queue.popleft()
            parity = seen[net]
            for index, pin in self.loads.get(net, []):
                passed = through[net]
                if index is None:
                    following = [(pin, parity)]
                else:
                    kind = self.kind(index)
                    master, name, pins = self.module.instances[index]
                    if kind == "buffer" and pin == "A":
                        following = [(pins.get("Y"), parity)]
                    elif kind == "inverter" and pin == "A":
                        following = [(pins.get("Y"), parity ^ 1)]
                    elif gates and kind == "and" and pin not in CELL_OUTPUTS:
                        opens, detail = self.gate_pass(index, pin)
                        if opens:
                            following = [(pins.get("Y"), parity ^ detail)]
                            passed = passed + (name,)
                        else:
                            following = []
                            ahead, stops, _ = self.forward(pins.get("Y"), stop)
                            if stops or any(port_bit(bit)[0] == "scan_out" for bit in ahead):
                                blocked.append(detail)
                    else:
                        if stop(kind, pin):
                            reached.append((index, pin, parity, passed))
                        following = []
                for after, inverted in following:
                    if after is not None and after not in seen:
                        seen[after] = inverted
                        through[after] = passed
                        queue.append(after)
        return {net: (parity, through[net]) for net, parity in seen.items()}, reached, blocked


# end is the scan_out bit or None, tail the inversion from the last flop's QN to scan_out, last the
# instance path of that flop
Chain = namedtuple("Chain", "end flops inverted tail last gates")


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
        tail = 0
        last = None
        gates = ()
        end = None
        while True:
            seen, reached, blocked = level.forward(net, is_stop, gates=True)
            outputs = [(bit, parity, passed) for bit, (parity, passed) in seen.items()
                       if port_bit(bit)[0] == "scan_out" and module.ports.get("scan_out") == "output"]
            steps = reached + [(None, bit, parity, passed) for bit, parity, passed in outputs]
            if len(steps) != 1:
                what = "ends nowhere" if not steps else f"forks to {len(steps)} ends"
                problems.append(f"{prefix}chain {chain}: {what} after {flops} flops at net {net}"
                                + "".join(f", {reason}" for reason in blocked))
                break
            for reason in blocked:
                problems.append(f"{prefix}chain {chain}: after {flops} flops at net {net}, {reason}")
            index, pin, parity, passed = steps[0]
            inverted ^= parity
            tail ^= parity
            gates += passed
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
                tail = 0
                last = (name,)
                net = pins.get("QN")
                if net is None:
                    problems.append(f"{prefix}chain {chain}: scan flop {name} has no QN net")
                    break
            else:
                bit = port_bit(pin)[1]
                inner = level.children[master].get(bit)
                if inner is None or inner.end is None:
                    problems.append(f"{prefix}chain {chain}: broken inside {name} ({master} scan_in[{bit}])")
                    break
                flops += inner.flops
                inverted ^= inner.inverted
                if inner.last is not None:
                    tail = inner.tail
                    last = (name,) + inner.last
                gates += tuple(f"{name}.{gate}" for gate in inner.gates)
                net = pins.get(f"scan_out[{inner.end}]")
                if net is None:
                    problems.append(f"{prefix}chain {chain}: {name} scan_out[{inner.end}] is open")
                    break
        if end is not None:
            if end != chain:
                problems.append(f"{prefix}chain {chain}: scan_in[{chain}] ends at scan_out[{end}]")
            if end in ended:
                problems.append(f"{prefix}chain {chain}: scan_out[{end}] is reached by chain {ended[end]} too")
            ended[end] = chain
            if flops == 0:
                problems.append(f"{prefix}chain {chain}: holds no flop")
        chains[chain] = Chain(end, flops, inverted, tail, last, gates)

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
    seen, reached, _ = level.forward("scan_en", lambda kind, pin: (kind in ("scan", "gate") and pin == "SE")
                                     or (kind == "level" and pin == "scan_en"))
    enabled = {(index, pin): parity for index, pin, parity, _ in reached}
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


def verilog_name(part):
    return part if re.fullmatch(r"[A-Za-z_][\w$]*", part) else f"\\{part} "


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", help="write 'bit flops inverted tail last_flop' lines for the testbench")
    parser.add_argument("--ends", help="write a module tl1_scan_ends that gives the QN of every chain's last flop")
    parser.add_argument("--scope", default="dut", help="the instance of the top in the testbench")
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
        return Level(module, children, modules)

    top = level_of(arguments.top)
    chains = trace(top, "", problems)
    for child, inner in traced.items():
        lengths = ", ".join(str(found.flops) for found in inner.values())
        print(f"level {child}: {len(inner)} chains of {lengths} flops")

    for chain, found in sorted(chains.items()):
        state = "ends" if found.end is not None else "broken"
        gated = f", gated by {', '.join(found.gates)}" if found.gates else ""
        print(f"chain {chain}: scan_in[{chain}] to scan_out[{found.end}], {found.flops} flops, "
              f"{'inverting' if found.inverted else 'not inverting'}{gated} ({state})")
    for problem in problems:
        print(f"FAIL {problem}")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            for chain, found in sorted(chains.items()):
                last = "/".join(found.last) if found.last else "-"
                handle.write(f"{chain} {found.flops} {found.inverted} {found.tail} {last}\n")

    if arguments.ends:
        width = len(top.module.bits("scan_in")) if "scan_in" in top.module.ports else 1
        with open(arguments.ends, "w") as handle:
            handle.write(f"module tl1_scan_ends (\n  output logic [{width - 1}:0] chain_end\n);\n\n")
            for chain in range(width):
                found = chains.get(chain)
                if found is None or found.last is None:
                    source = "1'bx"
                else:
                    source = ".".join([arguments.scope] + [verilog_name(part) for part in found.last] + ["QN"])
                handle.write(f"  assign chain_end[{chain}] = {source};\n")
            handle.write("\nendmodule\n")

    total = sum(found.flops for found in chains.values())
    print(f"scan chains of {arguments.top}: {len(chains)} chains, {total} flops, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
