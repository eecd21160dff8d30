#!/usr/bin/env python3
import argparse
import math
import re
import sys

from check_common import read_text, report, tally

# Kind and master of each cell of a cluster, as flow/common/spares.tcl places them. Later stages may resize the flop.
SPARE_KINDS = {
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "inv_0": "INVx2_ASAP7_75t_L",
    "inv_1": "INVx2_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "nand2_0": "NAND2x2_ASAP7_75t_L",
    "nand2_1": "NAND2x2_ASAP7_75t_L",
    "nor2_0": "NOR2x2_ASAP7_75t_L",
    "nor2_1": "NOR2x2_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "ao22": "AO22x2_ASAP7_75t_L",
    "flop": "SDFHx2_ASAP7_75t_L",
}
# Constant on each gate's inputs as placed
PLACED_TIE = {"inv_0": "lo", "inv_1": "lo", "buf": "lo", "nand2_0": "hi", "nand2_1": "hi", "nor2_0": "lo",
              "nor2_1": "lo", "aoi22": "hi", "oai22": "hi", "xor2": "lo", "ao22": "lo", "flop": "lo"}
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
REGISTER = re.compile(r"(SDFH|SDFL|DFF|ICG|DHL|DLL)")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
CLOCK_CELL = re.compile(r"(BUF|INV|CKINV)")


class Unread(Exception):
    pass


# LEF
def read_lef(path, masters, sites):
    text = read_text(path)
    found = 0
    for site in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
        if size:
            sites[site.group(1)] = (float(size.group(1)), float(size.group(2)))
    for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = macro.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if size is None:
            raise Unread(f"{path}: MACRO {macro.group(1)} has no SIZE")
        cell_class = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
            use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
            use = use.group(1) if use else "SIGNAL"
            if direction is None and use not in ("POWER", "GROUND"):
                raise Unread(f"{path}: pin {pin.group(1)} of {macro.group(1)} has no DIRECTION")
            pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", use)
        masters[macro.group(1)] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": cell_class.group(1).strip() if cell_class else "",
            "pins": pins,
        }
        found += 1
    if found == 0 and not sites:
        raise Unread(f"{path} holds no MACRO and no SITE")
    return found


# DEF
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "GROUPS", "REGIONS",
                    "PROPERTYDEFINITIONS", "STYLES", "FILLS", "SLOTS", "SCANCHAINS", "PINPROPERTIES"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
                     "GCELLGRID", "UNITS", "DIEAREA", "ROW"}
# Signs of x and y after the swap that a quarter turn makes, by DEF orientation
FLIPPED = {"N": (1, 1, False), "S": (-1, -1, False), "FN": (-1, 1, False), "FS": (1, -1, False),
           "E": (1, -1, True), "W": (-1, 1, True), "FE": (-1, -1, True), "FW": (1, 1, True)}


def def_statements(lines, path, start, end_word):
    found = []
    words = []
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line == end_word:
            if words:
                raise Unread(f"{path}:{number + 1}: statement without ';' before {end_word}")
            return found, number
        if not line or line.startswith("#"):
            continue
        words.extend(line.split())
        if words[-1] == ";":
            found.append(words[:-1])
            words = []
    raise Unread(f"{path}: no {end_word}")


def point(words, index, path):
    if words[index] != "(" or words[index + 3] != ")":
        raise Unread(f"{path}: point expected in '{' '.join(words[:12])} ...'")
    return int(words[index + 1]), int(words[index + 2])


def read_component(words, path):
    if len(words) < 3 or words[0] != "-":
        raise Unread(f"{path}: component '{' '.join(words[:6])}' not read")
    component = {"master": words[2], "status": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise Unread(f"{path}: component {words[1]}: '{words[index]}' not read")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            component["status"] = keyword
            component["at"] = point(words, index + 2, path)
            component["orient"] = words[index + 6]
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif keyword == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif keyword == "ROUTEHALO":
            index += 5
        elif keyword == "PROPERTY":
            index += 4
        else:
            raise Unread(f"{path}: component {words[1]}: '+ {keyword}' not read")
    if component["status"] and component["orient"] not in FLIPPED:
        raise Unread(f"{path}: component {words[1]}: orientation {component['orient']} not read")
    return words[1], component


def read_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise Unread(f"{path}: pin '{' '.join(words[:6])}' not read")
    pin = {"net": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unread(f"{path}: pin {words[1]}: '{words[index]}' not read")
        keyword = words[index + 1]
        index += 2
        if keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "at": None, "orient": "N"}
            pin["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword in ("NET", "DIRECTION"):
            pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "LAYER":
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            port["shapes"] += [point(words, index, path), point(words, index + 4, path)]
            index += 8
        elif keyword == "POLYGON":
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            while index < len(words) and words[index] == "(":
                port["shapes"].append(point(words, index, path))
                index += 4
        elif keyword == "VIA":
            index += 1
            port["shapes"].append(point(words, index, path))
            index += 4
        elif keyword in ("PLACED", "FIXED", "COVER"):
            port["at"] = point(words, index, path)
            port["orient"] = words[index + 4]
            if port["orient"] not in FLIPPED:
                raise Unread(f"{path}: pin {words[1]}: orientation {port['orient']} not read")
            index += 5
        elif keyword.startswith("ANTENNA"):
            index += 1
            if index < len(words) and words[index] == "LAYER":
                index += 2
        elif keyword in ("SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR"):
            index += 1
        else:
            raise Unread(f"{path}: pin {words[1]}: '+ {keyword}' not read")
    return words[1], pin


# Connections of each net, up to its first '+'; a port shows as ('PIN', name).
def read_nets(lines, path, start, declared):
    nets = {}
    name = None
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line == "END NETS":
            if name is not None:
                raise Unread(f"{path}:{number + 1}: net {name} without ';' before END NETS")
            if len(nets) != declared:
                raise Unread(f"{path}: NETS declares {declared:,} and holds {len(nets):,}")
            return nets, number
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        index = 0
        if name is None:
            if words[0] != "-" or len(words) < 2:
                raise Unread(f"{path}:{number + 1}: net statement '{line[:40]}' not read")
            name = words[1].replace("\\", "")
            if name in nets:
                raise Unread(f"{path}:{number + 1}: net {name} given twice")
            members = nets[name] = []
            connecting = True
            index = 2
        while connecting and index < len(words):
            if words[index] in ("+", ";"):
                connecting = False
            elif words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                members.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            else:
                raise Unread(f"{path}:{number + 1}: connection of net {name} at '{' '.join(words[index:index + 4])}' "
                             "not read")
        if ";" in words[index:]:
            if words.index(";", index) != len(words) - 1:
                raise Unread(f"{path}:{number + 1}: text after the end of net {name}")
            name = None
    raise Unread(f"{path}: no END NETS")


def read_def(path):
    lines = read_text(path).splitlines()
    layout = {"dbu": None, "rows": [], "components": {}, "pins": {}, "nets": None, "design": None}
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        words = line.split()
        if not words or words[0].startswith("#"):
            number += 1
            continue
        keyword = words[0]
        if keyword == "END" and words[1:] == ["DESIGN"]:
            break
        if keyword in SKIPPED_SECTIONS:
            end = f"END {keyword}"
            while number < len(lines) and lines[number].strip() != end:
                number += 1
            if number == len(lines):
                raise Unread(f"{path}: no {end}")
            number += 1
            continue
        if keyword == "NETS":
            if len(words) < 2 or not words[1].isdigit():
                raise Unread(f"{path}:{number + 1}: '{line}' not read")
            layout["nets"], number = read_nets(lines, path, number + 1, int(words[1]))
            number += 1
            continue
        if keyword in ("COMPONENTS", "PINS"):
            declared = int(words[1])
            target = layout["components" if keyword == "COMPONENTS" else "pins"]
            reader = read_component if keyword == "COMPONENTS" else read_pin
            statements, number = def_statements(lines, path, number + 1, f"END {keyword}")
            for words in statements:
                try:
                    name, item = reader(words, path)
                except (IndexError, ValueError):
                    raise Unread(f"{path}: {keyword} statement '{' '.join(words[:8])} ...' not read")
                target[name.replace("\\", "")] = item
            number += 1
            if len(target) != declared:
                raise Unread(f"{path}: {keyword} declares {declared:,} and holds {len(target):,}")
            if not target:
                raise Unread(f"{path}: {keyword} is empty")
            continue
        if keyword not in HEADER_STATEMENTS:
            raise Unread(f"{path}:{number + 1}: '{keyword}' not read")
        while not line.endswith(";"):
            number += 1
            if number == len(lines):
                raise Unread(f"{path}: statement {keyword} without ';'")
            line += " " + lines[number].strip()
        words = line.split()
        if keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                raise Unread(f"{path}: '{line}' not read")
            layout["dbu"] = int(words[3])
        elif keyword == "DESIGN":
            layout["design"] = words[1]
        elif keyword == "ROW":
            if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                raise Unread(f"{path}: '{line}' not read")
            layout["rows"].append(words)
        number += 1
    else:
        raise Unread(f"{path}: no END DESIGN")
    for name, item in (("UNITS", layout["dbu"]), ("DESIGN", layout["design"]), ("ROW", layout["rows"]),
                       ("COMPONENTS", layout["components"]), ("PINS", layout["pins"]), ("NETS", layout["nets"])):
        if not item:
            raise Unread(f"{path}: no {name}")
    return layout


def core_box(layout, sites, path):
    dbu = layout["dbu"]
    box = None
    for words in layout["rows"]:
        site = words[2]
        if site not in sites:
            raise Unread(f"{path}: row {words[1]} uses site {site}, which no LEF defines")
        x0, y0 = int(words[3]) / dbu, int(words[4]) / dbu
        across, up = int(words[7]), int(words[9])
        x1 = x0 + (across - 1) * int(words[11]) / dbu + sites[site][0]
        y1 = y0 + (up - 1) * int(words[12]) / dbu + sites[site][1]
        box = (x0, y0, x1, y1) if box is None else (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    return box


def cell_box(component, master, dbu):
    x, y = component["at"]
    width, height = master["width"], master["height"]
    if FLIPPED[component["orient"]][2]:
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def pin_points(pin, dbu):
    found = []
    for port in pin["ports"]:
        if port["at"] is None:
            return None
        dx = dy = 0.0
        if port["shapes"]:
            xs = [x for x, _ in port["shapes"]]
            ys = [y for _, y in port["shapes"]]
            dx, dy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        sx, sy, turned = FLIPPED[port["orient"]]
        if turned:
            dx, dy = dy, dx
        found.append(((port["at"][0] + sx * dx) / dbu, (port["at"][1] + sy * dy) / dbu))
    return found or None


# VERILOG
# Kinds by group: 1 escaped name, 2 name, 3 number or constant, 4 punctuation
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|([()\[\]{},;.:#=])", re.S)


def tokens(text, path):
    found = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex:
            found.append((match.lastindex, match.group(match.lastindex)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Unread(f"{path}:{line}: '{text[position:position + 20].split()[0]}' not read")
    return found


def bus_pins(cell_pins, base):
    bits = []
    for pin in cell_pins:
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", pin)
        if match:
            bits.append((int(match.group(1)), pin))
    return [pin for _, pin in sorted(bits, reverse=True)]


def read_netlist(path, masters):
    stream = tokens(read_text(path), path)
    index = 0
    vectors = {}

    def peek():
        return stream[index] if index < len(stream) else (0, "")

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Unread(f"{path}: ends inside a statement")
        value = peek()[1]
        if expected is not None and value != expected:
            raise Unread(f"{path}: '{expected}' expected, '{value}' found")
        index += 1
        return value

    def number():
        value = take()
        if not value.isdigit():
            raise Unread(f"{path}: number expected, '{value}' found")
        return int(value)

    def bit_range():
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return list(range(high, low - 1, -1) if high >= low else range(high, low + 1))

    # Bits of a connection, most significant first
    def expression():
        kind, value = peek()
        if value == ")":
            return []
        take()
        if value == "{":
            bits = expression()
            while take() == ",":
                bits += expression()
            if stream[index - 1][1] != "}":
                raise Unread(f"{path}: concatenation not closed at '{stream[index - 1][1]}'")
            return bits
        if kind == 3:
            return ["constant " + value]
        if kind not in (1, 2):
            raise Unread(f"{path}: connection '{value}' not read")
        if peek()[1] == "[":
            take()
            bit = take()
            if peek()[1] == ":":
                raise Unread(f"{path}: part select of {value} not read")
            take("]")
            return [f"{value}[{bit}]"]
        if value in vectors:
            return [f"{value}[{bit}]" for bit in vectors[value]]
        return [value]

    netlist = {"module": None, "ports": {}, "instances": {}}
    while index < len(stream):
        word = take()
        if word != "module":
            raise Unread(f"{path}: '{word}' outside a module")
        if netlist["module"] is not None:
            raise Unread(f"{path}: holds more than one module ({netlist['module']}, {peek()[1]})")
        netlist["module"] = take()
        take("(")
        while take() != ")":
            pass
        take(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                bits = bit_range() if peek()[1] == "[" else None
                while True:
                    name = take()
                    if bits is not None:
                        vectors[name] = bits
                    if word != "wire":
                        for bit in bits or [None]:
                            netlist["ports"][name if bit is None else f"{name}[{bit}]"] = word
                    if take() == ";":
                        break
                continue
            if word == "assign" or stream[index - 1][0] != 2:
                raise Unread(f"{path}: '{word}' not read")
            master = word
            if master not in masters:
                raise Unread(f"{path}: {master} of instance {peek()[1]} has no LEF")
            cell_pins = masters[master]["pins"]
            if peek()[1] == "#":
                raise Unread(f"{path}: parameters of {master} not read")
            name = take()
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()
                take("(")
                bits = expression()
                take(")")
                if pin in cell_pins and len(bits) <= 1:
                    pins[pin] = bits[0] if bits else None
                elif len(bus_pins(cell_pins, pin)) == len(bits) > 0:
                    pins.update(zip(bus_pins(cell_pins, pin), bits))
                else:
                    raise Unread(f"{path}: {name} connects {len(bits)} bits to pin {pin} of {master}")
                if peek()[1] == ",":
                    take()
            take(")")
            take(";")
            if name in netlist["instances"]:
                raise Unread(f"{path}: instance {name} given twice")
            netlist["instances"][name] = {"master": master, "pins": pins}
    if not netlist["instances"]:
        raise Unread(f"{path}: no instances")

    nets = {}
    for port, direction in netlist["ports"].items():
        entry = nets.setdefault(port, {"drivers": [], "loads": []})
        entry["drivers" if direction == "input" else "loads"].append((None, port))
    for name, instance in netlist["instances"].items():
        cell_pins = masters[instance["master"]]["pins"]
        for pin, net in instance["pins"].items():
            if net is None or net.startswith("constant "):
                continue
            entry = nets.setdefault(net, {"drivers": [], "loads": []})
            direction = cell_pins[pin][0]
            if direction in ("OUTPUT", "INOUT"):
                entry["drivers"].append((name, pin))
            if direction != "OUTPUT":
                entry["loads"].append((name, pin))
    netlist["nets"] = nets
    return netlist


# TRACE TO A PORT
# Walks from a net to the port that feeds it through buffers and inverters, and returns the cells passed and the
# reason it stopped short, if any.
def trace_back(netlist, masters, net, port):
    path = []
    seen = set()
    while net != port:
        if net is None:
            return path, "not connected"
        if net in seen:
            return path, f"loop at {net}"
        seen.add(net)
        drivers = netlist["nets"].get(net, {"drivers": []})["drivers"]
        if len(drivers) != 1:
            return path, f"net {net} has {len(drivers)} drivers"
        name, pin = drivers[0]
        if name is None:
            return path, f"reaches port {pin}, not {port}"
        instance = netlist["instances"][name]
        master = instance["master"]
        path.append((name, master))
        if master.startswith("ICG"):
            return path, f"clock gate {name} ({master}) drives {net}"
        if not CLOCK_CELL.match(master):
            return path, f"{name} ({master}) on the way is no buffer or inverter"
        cell_pins = masters[master]["pins"]
        inputs = [pin for pin, net in instance["pins"].items() if cell_pins[pin][0] == "INPUT"]
        if len(inputs) != 1:
            return path, f"{name} ({master}) has {len(inputs)} connected inputs"
        net = instance["pins"][inputs[0]]
    inverted = sum(1 for _, master in path if "INV" in master)
    if inverted % 2:
        return path, f"{inverted} inverters on the way, so the sense is inverted"
    return path, None


def fanout(netlist, net):
    if net is None:
        return []
    return netlist["nets"].get(net, {"loads": []})["loads"]


def driven(netlist, net):
    return net is not None and bool(netlist["nets"].get(net, {"drivers": []})["drivers"])


def listed(names, most=4):
    names = sorted(names)
    shown = ", ".join(names[:most]) + (", ..." if len(names) > most else "")
    return f"{len(names):,} ({shown})" if names else "0"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def area(names, components, masters):
    return sum(masters[components[name]["master"]]["width"] * masters[components[name]["master"]]["height"]
               for name in names)


# REPORT OF USE
# One line 'use FIX CELL ...' for each fix, naming the spare cells that the fix takes. The ECO stage writes its
# search for chain ends and reach into the same report, so other lines are counted and skipped. A line that
# starts like a use line in another form is never skipped.
def read_uses(path):
    fixes = {}
    skipped = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] != "use":
            if words[0].lower().startswith("use"):
                raise Unread(f"{path}:{number}: '{line.strip()[:60]}' not read")
            skipped += 1
            continue
        if len(words) < 3 or not all(re.fullmatch(r"[\w$.\[\]]+", word) for word in words[1:]):
            raise Unread(f"{path}:{number}: '{line.strip()[:60]}' not read")
        if words[1] in fixes:
            raise Unread(f"{path}:{number}: fix {words[1]} given twice")
        fixes[words[1]] = words[2:]
    if not fixes:
        raise Unread(f"{path} holds no use line")
    return fixes, skipped


# INPUTS
def near_rule(text):
    unit, _, limit = text.partition(":")
    try:
        return unit, float(limit)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not UNIT:UM")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--bound", type=float, required=True, help="um from a cluster centre")
parser.add_argument("--near", action="append", default=[], type=near_rule,
                    help="UNIT:UM, a cluster within UM of every register of UNIT")
parser.add_argument("--clock-port", default="clk")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--table")
parser.add_argument("--used", help="report of the fixes and the spare cells that each takes")
options = parser.parse_args()

masters = {}
sites = {}
try:
    lef_count = sum(read_lef(path, masters, sites) for path in options.lef)
    layout = read_def(options.def_path)
    core = core_box(layout, sites, options.def_path)
    netlist = read_netlist(options.netlist, masters)
    fixes, skipped = read_uses(options.used) if options.used else ({}, 0)
except Unread as error:
    report("read", False, str(error))
    sys.exit(1)
dbu = layout["dbu"]
design = layout["design"]
components = layout["components"]
report("read", True, f"{design}: {options.def_path} ({len(components):,} components, {len(layout['pins']):,} pins, "
       f"{len(layout['nets']):,} nets), {options.netlist} ({len(netlist['instances']):,} instances), {lef_count:,} "
       f"masters from {len(options.lef)} LEF files" +
       (f", {len(fixes)} fixes from {options.used} ({skipped} other lines skipped)" if options.used else ""))

# PLACEMENT AND NETLIST AGREE
unknown = {item["master"] for item in components.values() if item["master"] not in masters}
unplaced = {name for name, item in components.items() if item["status"] is None}
report("def_masters", not unknown and not unplaced,
       f"masters without LEF {listed(unknown)}, components unplaced {listed(unplaced)}")
if unknown or unplaced:
    print(f"spare check of {design}: {tally['passed']} passed, {tally['failed']} failed")
    sys.exit(1)

physical = {name for name, item in components.items() if PHYSICAL_ONLY.match(item["master"])}
only_netlist = set(netlist["instances"]) - set(components)
only_def = set(components) - set(netlist["instances"]) - physical
resized = {name for name, instance in netlist["instances"].items()
           if name in components and components[name]["master"] != instance["master"]}
report("def_netlist", not (only_netlist or only_def or resized),
       f"netlist instances not in the DEF {listed(only_netlist)}, DEF cells not in the netlist {listed(only_def)}, "
       f"cells of another master {listed(resized)}")

boxes = {name: cell_box(item, masters[item["master"]], dbu) for name, item in components.items()}

# The ECO edits both files, so the spare cells' nets are compared in full, every connection of every net that
# touches a spare cell in either file.
spare_names = {name for name in components if SPARE_NAME.fullmatch(name)}
def_pins = {(name, pin): net for net, members in layout["nets"].items() for name, pin in members if name in spare_names}
netlist_pins = {(name, pin): net for name in spare_names if name in netlist["instances"]
                for pin, net in netlist["instances"][name]["pins"].items() if net is not None}
moved = []
for name, pin in sorted(set(def_pins) | set(netlist_pins)):
    in_def, in_netlist = def_pins.get((name, pin), "nothing"), netlist_pins.get((name, pin), "nothing")
    if in_def != in_netlist:
        moved.append(f"{name} {pin} on {in_netlist} in the netlist, {in_def} in the DEF")
unequal = []
spare_nets = set(def_pins.values()) | set(netlist_pins.values())
for net in sorted(spare_nets):
    in_def = set(layout["nets"].get(net, []))
    entry = netlist["nets"].get(net, {"drivers": [], "loads": []})
    in_netlist = {(name or "PIN", pin) for name, pin in entry["drivers"] + entry["loads"]}
    if in_def != in_netlist:
        only = [" ".join(pair) for pair in sorted(in_netlist - in_def)[:2]]
        extra = [" ".join(pair) for pair in sorted(in_def - in_netlist)[:2]]
        unequal.append(f"{net} (only in the netlist {', '.join(only) or '-'}; "
                       f"only in the DEF {', '.join(extra) or '-'})")
report("def_spare_nets", not moved and not unequal,
       f"{len(spare_nets):,} nets on {len(spare_names)} spare cells; spare pins on other nets {len(moved)}"
       + (f" ({'; '.join(moved[:4])}{'; ...' if len(moved) > 4 else ''})" if moved else "")
       + f", nets of other connections {len(unequal)}"
       + (f" ({'; '.join(unequal[:4])}{'; ...' if len(unequal) > 4 else ''})" if unequal else ""))


# CLUSTERS
clusters = {}
strays = []
for name in components:
    match = SPARE_NAME.fullmatch(name)
    if match is None:
        continue
    if match.group(2) not in SPARE_KINDS:
        strays.append(name)
        continue
    clusters.setdefault(f"spare_{match.group(1)}", {})[match.group(2)] = name
if strays:
    report("spare_names", False, f"spare_ cells of no known kind {listed(strays)}")
if not clusters:
    report("spare_cluster", False, f"no spare_NN_ cells in {options.def_path}")

tie_owner = {}
for cluster in sorted(clusters):
    for kind, pin in (("tielo", "L"), ("tiehi", "H")):
        name = clusters[cluster].get(kind)
        if name in netlist["instances"]:
            net = netlist["instances"][name]["pins"].get(pin)
            if net is not None:
                tie_owner[net] = cluster

rows = []
used_gates = []
in_use = {}
for cluster in sorted(clusters):
    cells = clusters[cluster]
    problems = []
    missing = [kind for kind in SPARE_KINDS if kind not in cells]
    if missing:
        problems.append(f"no {', '.join(missing)}")
    for kind, name in sorted(cells.items()):
        master = components[name]["master"]
        wanted = SPARE_KINDS[kind]
        if (kind == "flop" and not master.startswith("SDFH")) or (kind != "flop" and master != wanted):
            problems.append(f"{name} is {master}, not {'SDFH*' if kind == 'flop' else wanted}")
        if name not in netlist["instances"]:
            problems.append(f"{name} not in the netlist")
    box = [min(boxes[name][0] for name in cells.values()), min(boxes[name][1] for name in cells.values()),
           max(boxes[name][2] for name in cells.values()), max(boxes[name][3] for name in cells.values())]
    x, y = centre(box)

    # Ties and their nets
    ties = {}
    for kind, pin, side in (("tielo", "L", "lo"), ("tiehi", "H", "hi")):
        name = cells.get(kind)
        if name not in netlist["instances"]:
            continue
        net = netlist["instances"][name]["pins"].get(pin)
        wanted = f"{cluster}_{side}"
        if net != wanted:
            problems.append(f"{name} {pin} on {net}, not {wanted}")
        elif len(netlist["nets"][net]["drivers"]) != 1:
            problems.append(f"{net} has {len(netlist['nets'][net]['drivers'])} drivers")
        if net is not None:
            ties[side] = net
    tie_nets = set(ties.values())
    used = []

    def take(name, kind, reasons):
        in_use[name] = {"cluster": cluster, "kind": kind, "reasons": reasons}
        used.append(f"{name} ({reasons})")

    for kind, side in (("tielo", "lo"), ("tiehi", "hi")):
        foreign = {name for name, _ in fanout(netlist, ties.get(side)) if name not in cells.values()}
        if foreign:
            take(cells[kind], kind, f"{ties[side]} also feeds {listed(foreign)}")

    # Gates
    for kind, name in sorted(cells.items()):
        if kind in ("tielo", "tiehi", "flop") or name not in netlist["instances"]:
            continue
        instance = netlist["instances"][name]
        cell_pins = masters[instance["master"]]["pins"]
        placed = f"{cluster}_{PLACED_TIE[kind]}"
        reasons = []
        for pin, (direction, use) in sorted(cell_pins.items()):
            if use in ("POWER", "GROUND"):
                continue
            net = instance["pins"].get(pin)
            if direction == "INPUT":
                if net is None:
                    problems.append(f"{name} {pin} open")
                elif net in tie_owner and tie_owner[net] != cluster:
                    problems.append(f"{name} {pin} on {tie_owner[net]}'s tie net {net}")
                elif net in tie_nets and net != placed:
                    reasons.append(f"{pin} on {net}, placed on {placed}")
                elif net != placed:
                    reasons.append(f"{pin} on {net}")
            elif fanout(netlist, net):
                loads = len(fanout(netlist, net))
                reasons.append(f"{pin} drives {loads} load{'s' if loads != 1 else ''} on {net}")
        if reasons:
            take(name, kind, "; ".join(reasons))

    # Flop
    flop = cells.get("flop")
    leaf = "-"
    clock = None
    if flop in netlist["instances"]:
        pins = netlist["instances"][flop]["pins"]
        clock = pins.get("CLK")
        if pins.get("D") != f"{cluster}_{PLACED_TIE['flop']}":
            take(flop, "flop", f"D on {pins.get('D')}")
        enable_path, trouble = trace_back(netlist, masters, pins.get("SE"), options.scan_enable)
        if trouble:
            problems.append(f"{flop} SE on {pins.get('SE')}: {trouble}")
        if not driven(netlist, pins.get("SI")):
            problems.append(f"{flop} SI undriven ({pins.get('SI')})")
        if not fanout(netlist, pins.get("QN")) and not fanout(netlist, pins.get("Q")):
            problems.append(f"{flop} output drives no scan chain")
        path, trouble = trace_back(netlist, masters, clock, options.clock_port)
        if path:
            leaf = f"{path[0][0]} {path[0][1]}"
        if trouble:
            report("spare_clock", False, f"{flop} CLK on {clock}: {trouble}")
        else:
            stages = " <- ".join(name for name, _ in path)
            report("spare_clock", True, f"{flop} ({components[flop]['master']}) CLK on {clock}, leaf {leaf}, "
                   f"{len(path)} stages to port {options.clock_port} ({stages or 'direct'}), no clock gate")
    used_gates += used
    contents = ", ".join(f"{kind} {components[name]['master']}" for kind, name in sorted(cells.items()))
    detail = "; ".join(problems + [f"at {x:.3f} {y:.3f} um"])
    detail = (f"{cluster} {detail}, {len(cells)} cells ({contents}), ties {cells.get('tielo', '-')} -> "
              f"{ties.get('lo', '-')}, {cells.get('tiehi', '-')} -> {ties.get('hi', '-')}, flop {flop or '-'} "
              f"CLK {clock or '-'} from {leaf}")
    detail += f"; {len(used)} in use: {', '.join(used)}" if used else "; every gate unused"
    report("spare_cluster", not problems, detail)
    rows.append({"name": cluster, "x": x, "y": y, "cells": len(cells), "ties": " ".join(sorted(tie_nets)) or "-",
                 "flop": f"{flop} {components[flop]['master']}" if flop else "-", "leaf": leaf, "used": len(used)})

# USE AGAINST THE REPORT
spare_cells = {name for cells in clusters.values() for name in cells.values()}
taken_by = {}
wrong = 0
for fix, names in fixes.items():
    for name in names:
        if name in taken_by:
            report("spare_fix", False, f"{name} listed for {taken_by[name]} and again for {fix}")
            wrong += 1
        taken_by.setdefault(name, fix)
for name, entry in sorted(in_use.items()):
    if name in taken_by:
        report("spare_fix", True, f"{name} in use for {taken_by[name]}: {entry['reasons']}")
    else:
        report("spare_fix", False, f"{name} in use ({entry['reasons']}), and "
               + (f"no use line of {options.used} lists it" if options.used else "no report of use (--used) is given"))
        wrong += 1
for name, fix in sorted(taken_by.items()):
    if name in in_use:
        continue
    wrong += 1
    if name not in spare_cells:
        report("spare_fix", False, f"{name}, listed for {fix}, is no spare cell of {design}")
    else:
        report("spare_fix", False, f"{name}, listed for {fix}, is unused: every input on its placed tie net, "
               "every output open")
if clusters:
    if not in_use and not fixes:
        report("spare_use", True, "0 in use, every gate input on its own cluster's tie nets and every gate output open")
    else:
        report("spare_use", wrong == 0, f"{len(in_use)} in use, {len(fixes)} fixes in {options.used or 'no report'}, "
               f"{wrong} disagreements"
               + (f": {', '.join(used_gates)}" if used_gates else ""))

# DISTANCES
centres = [(row["name"], row["x"], row["y"]) for row in rows]
registers = [(name, centre(boxes[name])) for name, item in sorted(components.items())
             if REGISTER.match(item["master"]) and name not in spare_cells]
signal_pins = []
unplaced_pins = []
for name, pin in sorted(layout["pins"].items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    points = pin_points(pin, dbu)
    if points is None:
        unplaced_pins.append(name)
        continue
    signal_pins += [(name, spot) for spot in points]
if unplaced_pins:
    report("pin_place", False, f"signal pins without a place {listed(unplaced_pins)}")

sole = {}
for item, targets in (("register_distance", registers), ("pin_distance", signal_pins)):
    label = item.split("_")[0]
    if not targets or not centres:
        report(item, False, f"{len(targets)} {label}s and {len(centres)} clusters to measure")
        continue
    worst = None
    over = 0
    for name, (px, py) in targets:
        reach = sorted((math.hypot(px - cx, py - cy), cluster) for cluster, cx, cy in centres)
        if reach[0][0] > options.bound:
            over += 1
        elif len(reach) == 1 or reach[1][0] > options.bound:
            sole[reach[0][1]] = sole.get(reach[0][1], 0) + 1
        if worst is None or reach[0][0] > worst[0]:
            worst = (reach[0][0], name, reach[0][1])
    report(item, over == 0, f"worst {worst[0]:.2f} um (bound {options.bound:g} um), {label} {worst[1]} to {worst[2]}; "
           f"{over} of {len(targets):,} {label}s beyond the bound")

for unit, limit in options.near:
    members = [(name, spot) for name, spot in registers if name.startswith(unit + ".")]
    if not members or not centres:
        report(f"near_{unit}", False, f"{len(members)} registers of {unit} and {len(centres)} clusters")
        continue
    reach = min((max(math.hypot(px - cx, py - cy) for _, (px, py) in members), cluster) for cluster, cx, cy in centres)
    report(f"near_{unit}", reach[0] <= limit, f"{reach[1]} within {reach[0]:.2f} um of all {len(members)} registers "
           f"of {unit} (bound {limit:g} um)")

# LAST FREE GATES
# Copies of a kind (inv_0 and inv_1 are two copies of inv) are pooled over the clusters within the bound of each
# register and pin. Tie cells are left out, because one tie can feed any number of fixes.
def gate_kind(kind):
    return re.sub(r"_\d+$", "", kind)


stock = {}
for cluster, cells in clusters.items():
    for kind, name in cells.items():
        if kind not in ("tielo", "tiehi"):
            entry = stock.setdefault(cluster, {}).setdefault(gate_kind(kind), [0, 0])
            entry[0] += 1
            entry[1] += name not in in_use
taken_kinds = sorted({gate_kind(entry["kind"]) for entry in in_use.values() if entry["kind"] not in ("tielo", "tiehi")})
lost = {"register": {}, "pin": {}}
for label, targets in (("register", registers), ("pin", signal_pins)):
    for name, (px, py) in targets:
        near = [cluster for cluster, cx, cy in centres if math.hypot(px - cx, py - cy) <= options.bound]
        for kind in taken_kinds:
            copies = sum(stock[cluster].get(kind, [0, 0])[0] for cluster in near)
            free = sum(stock[cluster].get(kind, [0, 0])[1] for cluster in near)
            if copies and not free:
                entry = lost[label].setdefault(name, {"kinds": set(), "near": set()})
                entry["kinds"].add(kind)
                entry["near"].update(near)
if options.used:
    by_kind = []
    for kind in taken_kinds:
        counts = [sum(kind in entry["kinds"] for entry in lost[label].values()) for label in ("register", "pin")]
        if any(counts):
            by_kind.append(f"{kind} for {counts[0]:,} registers and {counts[1]:,} pins")
    print(f"figure spare_in_use: {len(in_use)} spare cells of {len(clusters)} clusters in use by {len(fixes)} "
          f"fix{'es' if len(fixes) != 1 else ''}"
          + (f" ({', '.join(sorted(in_use))})" if in_use else ""))
    print(f"figure lost_last_free: {len(lost['register']):,} registers and {len(lost['pin']):,} pins lost their last "
          f"free gate of a kind within {options.bound:g} um" + (f" ({', '.join(by_kind)})" if by_kind else ""))

# COUNTS
kind_counts = {kind: sum(kind in cells for cells in clusters.values()) for kind in SPARE_KINDS}
function_cells = [name for name in components if name not in physical and name not in spare_cells]
macros = [name for name in function_cells if masters[components[name]["master"]]["class"].startswith("BLOCK")]
physical_masters = {}
for name in physical:
    physical_masters[components[name]["master"]] = physical_masters.get(components[name]["master"], 0) + 1


spare_area = area(spare_cells, components, masters)
logic_area = area(set(function_cells) - set(macros), components, masters) + spare_area
core_area = (core[2] - core[0]) * (core[3] - core[1])
all_cells = len(function_cells) + len(spare_cells)
report("spare_count", bool(clusters) and all_cells > 0,
       f"{len(clusters)} clusters; by kind {', '.join(f'{kind} {count}' for kind, count in kind_counts.items())}")
report("spare_share", bool(clusters) and all_cells > 0,
       f"spare cells {len(spare_cells):,} of {all_cells:,} ({100 * len(spare_cells) / max(all_cells, 1):.1f}% of "
       "cells), "
       f"{spare_area:.1f} um2 ({100 * spare_area / max(logic_area, 1e-9):.1f}% of the {logic_area:,.1f} um2 of "
       f"standard cells, {100 * spare_area / core_area:.2f}% of the {core_area:,.1f} um2 core); function cells "
       f"{len(function_cells):,} with {len(macros)} macros")
report("physical_only", bool(physical),
       f"{len(physical):,} cells left out of the counts, masters TAPCELL* (taps and end caps), FILLER*, DECAP*: "
       + ", ".join(f"{master} {count:,}" for master, count in sorted(physical_masters.items())))

# TABLE
def write_rows(handle, columns, lines):
    widths = [max(len(entry[column]) for entry in [columns] + lines) for column in range(len(columns))]
    for entry in [columns] + lines:
        handle.write("  ".join(value.ljust(width) for value, width in zip(entry, widths)).rstrip() + "\n")


if options.table:
    columns = ("cluster", "x um", "y um", "cells", "tie nets", "flop", "clock leaf", "in use", "sole cover")
    lines = [(row["name"], f"{row['x']:.3f}", f"{row['y']:.3f}", str(row["cells"]), row["ties"], row["flop"],
              row["leaf"], str(row["used"]), str(sole.get(row["name"], 0))) for row in rows]
    with open(options.table, "w") as handle:
        handle.write(f"# {design}: spare clusters, bound {options.bound:g} um; sole cover counts the registers and "
                     "signal pins that no other cluster reaches within the bound\n")
        write_rows(handle, columns, lines)
        if options.used:
            handle.write(f"\n# spare cells in use, with the fix that {options.used} names\n")
            write_rows(handle, ("cell", "cluster", "fix", "connections"),
                       [(name, entry["cluster"], taken_by.get(name, "-"), entry["reasons"])
                        for name, entry in sorted(in_use.items())])
            handle.write("\n# registers and signal pins that lost their last free gate of a kind within the bound\n")
            write_rows(handle, ("type", "name", "kinds lost", "clusters within the bound"),
                       [(label, name, " ".join(sorted(entry["kinds"])), " ".join(sorted(entry["near"])))
                        for label in ("register", "pin") for name, entry in sorted(lost[label].items())])

# RESULT
print(f"spare check of {design}: {tally['passed']} passed, {tally['failed']} failed")
sys.exit(1 if tally["failed"] else 0)
