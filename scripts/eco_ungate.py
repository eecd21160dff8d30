#!/usr/bin/env python3
"""Puts one chain-end buffer of an ECO layout back on its chain end, ungated, in place (a sign-off fault)."""
import re
import sys


def statements(text, section):
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    body = text[text.index("\n", start + 1) + 1:end]
    spans = []
    position = 0
    for match in re.finditer(r";\s*\n", body):
        spans.append((position, match.end()))
        position = match.end()
    return start, body, spans


def connections(statement):
    head = statement.split(" + ", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_ungate.py DEF BUFFER")
    path, buffer = sys.argv[1], sys.argv[2]
    text = open(path).read()

    masters = {}
    _, body, spans = statements(text, "COMPONENTS")
    for begin, end in spans:
        fields = body[begin:end].split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[fields[1]] = fields[2]

    start, body, spans = statements(text, "NETS")
    nets = {}
    drivers = {}
    for index, (begin, end) in enumerate(spans):
        statement = body[begin:end]
        name = statement.split()[1]
        pins = connections(statement)
        nets[name] = (index, pins)
        for inst, pin in pins:
            if pin in ("Y", "QN"):
                drivers[name] = (inst, pin)

    def pins_of(inst):
        return {pin: net for net, (_, pins) in nets.items() for owner, pin in pins if owner == inst}

    gated = [net for net, (_, pins) in nets.items() if (buffer, "A") in pins]
    if len(gated) != 1 or gated[0] not in drivers:
        sys.exit(f"FAIL {buffer}/A is on {len(gated)} driven nets")
    gate = drivers[gated[0]][0]
    if masters.get(gate, "").startswith("INV"):
        gate = drivers.get(pins_of(gate).get("A"), ("",))[0]
    chain_end = [net for pin, net in pins_of(gate).items()
                 if pin != "Y" and masters.get(drivers.get(net, ("",))[0], "").startswith("SDFH")]
    if len(chain_end) != 1:
        sys.exit(f"FAIL {gate} has {len(chain_end)} inputs on a scan flop")

    edits = {}
    for net, drop, add in ((gated[0], True, False), (chain_end[0], False, True)):
        index, _ = nets[net]
        begin, end = spans[index]
        statement = body[begin:end]
        token = re.compile(r"\(\s*" + re.escape(buffer) + r"\s+A\s*\)\s*")
        if drop:
            statement, count = token.subn("", statement, count=1)
            if count != 1:
                sys.exit(f"FAIL {buffer}/A not found on {net}")
        if add:
            head, name, rest = re.match(r"(\s*-\s+)(\S+)(.*)", statement, re.S).groups()
            statement = f"{head}{name} ( {buffer} A ){rest}"
        edits[index] = statement

    pieces = []
    for index, (begin, end) in enumerate(spans):
        pieces.append(edits.get(index, body[begin:end]))
    pieces.append(body[spans[-1][1]:])
    body_start = text.index("\n", start + 1) + 1
    text = text[:body_start] + "".join(pieces) + text[body_start + len(body):]
    open(path, "w").write(text)
    print(f"{buffer}/A moved from {gated[0]} (gate {gate}) to the chain end {chain_end[0]}")


if __name__ == "__main__":
    main()
