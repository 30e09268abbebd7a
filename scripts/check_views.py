#!/usr/bin/env python3
"""Agreement check of the hand-off views of qiu."""

import argparse
import json
import os
import re
import sys
import tomllib
from fnmatch import fnmatch

VIEW_FILES = ["qiu.gds", "qiu.lef", "qiu_slow.lib", "qiu_fast.lib", "qiu.v", "qiu_pg.v", "qiu_slow.spef", "qiu_fast.spef",
              "qiu_func.sdc", "qiu_shift.sdc"]
EDGES = ("north", "south", "east", "west")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"


class Unreadable(Exception):
    pass


def opened(path, mode="r"):
    if not os.path.exists(path):
        raise Unreadable(f"missing {path}")
    print(f"check_views: reading {path}", flush=True)
    return open(path, mode)


def expand(name):
    """Bit names of a port or a bus range such as cw_codeword[47:32]."""
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    base, high, low = found.group(1), int(found.group(2)), int(found.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def edge_of(rect, die, path, name):
    """The die edge that a pin shape touches."""
    touching = [edge for edge, hit in (("west", rect[0] <= die[0]), ("east", rect[2] >= die[2]),
                                       ("south", rect[1] <= die[1]), ("north", rect[3] >= die[3])) if hit]
    if len(touching) != 1:
        raise Unreadable(f"{path}: pin {name} touches {len(touching)} edges of the die")
    return touching[0]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# LEF

LEF_PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END"}
LEF_MACRO_WORDS = {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"}
LEF_FILE_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"}


def read_lef(path):
    """Size, pins with direction, use and shapes, and obstructions of the one macro."""
    macro = {"pins": {}, "obstructions": [], "size": None}
    pin = layer = None
    section = "file"
    for number, line in enumerate(opened(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if section == "file":
            if keyword == "MACRO":
                section, macro["name"] = "macro", words[1]
            elif keyword not in LEF_FILE_WORDS:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        elif section == "macro":
            if keyword == "PIN":
                pin, section = words[1], "pin"
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "END":
                section = "file"
            elif keyword not in LEF_MACRO_WORDS:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        elif section == "pin":
            if keyword == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1].lower()
            elif keyword == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                macro["pins"][pin]["shapes"].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
            elif keyword == "END" and words[1:] == [pin]:
                section = "macro"
            elif keyword not in LEF_PIN_WORDS and not keyword.startswith("ANTENNA"):
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                macro["obstructions"].append((layer, tuple(float(value) for value in words[1:5])))
            elif keyword == "END":
                section = "macro"
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    if not macro["pins"] or macro["size"] is None:
        raise Unreadable(f"{path}: no macro with a size and pins")
    return macro


# DEF

def read_def(path):
    """Die, pins with direction, use and shapes, and the keep-out of a DEF."""
    text = opened(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no units, die area or pins")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "pins": {}}
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(entries)} pins where the section gives {section.group(1)}")
    for entry in entries:
        head = re.match(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)$", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not head or not place or not shapes or place.group(3) != "N":
            raise Unreadable(f"{path}: cannot read the pin entry '{' '.join(entry.split()[:12])}'")
        x, y = int(place.group(1)), int(place.group(2))
        design["pins"][head.group(1).replace("\\", "")] = {
            "direction": head.group(2).lower(), "use": head.group(3),
            "shapes": [(layer, (round((x + int(x0)) / scale, 3), round((y + int(y0)) / scale, 3),
                                round((x + int(x1)) / scale, 3), round((y + int(y1)) / scale, 3)))
                       for layer, x0, y0, x1, y1 in shapes]}
    blockage = re.search(rf"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( ({die.group(3)}) ({die.group(4)}) \)", text)
    design["keepout"] = tuple(int(value) / scale for value in blockage.groups()) if blockage else None
    return design


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The library as nested groups."""
    text = opened(path).read()
    tokens, position, line = [], 0, 1
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        token = found.group(0)
        if token.strip() and token != "\\\n" and not token.startswith("/*"):
            tokens.append((token.strip('"'), line))
        line += token.count("\n")
        position = found.end()

    def parse(index, group):
        while index < len(tokens):
            word, line = tokens[index]
            if word == "}":
                return index + 1
            following = tokens[index + 1][0] if index + 1 < len(tokens) else None
            if following == ":":
                group.attributes[word] = tokens[index + 2][0]
                if tokens[index + 3][0] != ";":
                    raise Unreadable(f"{path}:{line}: attribute {word} has no ';'")
                index += 4
            elif following == "(":
                end = index + 2
                while end < len(tokens) and tokens[end][0] != ")":
                    end += 1
                arguments = [token for token, _ in tokens[index + 2:end] if token != ","]
                after = tokens[end + 1][0] if end + 1 < len(tokens) else None
                if after == "{":
                    child = Group(word, arguments)
                    group.groups.append(child)
                    index = parse(end + 2, child)
                elif after == ";":
                    group.attributes[word] = arguments
                    index = end + 2
                else:
                    raise Unreadable(f"{path}:{line}: cannot read '{word}'")
            else:
                raise Unreadable(f"{path}:{line}: cannot read '{word}'")
        return index

    top = Group("file", [])
    parse(0, top)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def liberty_pins(library, path):
    """Pins of the library's one cell, with bus bits expanded."""
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    types = {group.arguments[0]: group.attributes for group in library.find("type")}
    pins = {group.arguments[0]: group for group in cells[0].find("pin")}
    for bus in cells[0].find("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise Unreadable(f"{path}: bus {bus.arguments[0]} has no type")
        low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
        bits = {group.arguments[0]: group for group in bus.find("pin")}
        for bit in range(low, high + 1):
            name = f"{bus.arguments[0]}[{bit}]"
            if name not in bits:
                raise Unreadable(f"{path}: bus {bus.arguments[0]} has no pin {name}")
            bits[name].attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[name] = bits[name]
    return pins


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def table(group, templates):
    """Indices by variable and rows of values of a lookup table."""
    template = templates.get(group.arguments[0], {}) if group.arguments else {}
    variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
    indices = [numbers((group.attributes.get(f"index_{axis}") or template.get(f"index_{axis}") or [""])[0]) for axis in (1, 2)]
    rows = [numbers(row) for row in group.attributes.get("values", [])]
    if not rows or not indices[0]:
        raise Unreadable(f"table {group.kind} has no values or no index")
    return dict(zip(variables, indices)), variables, rows


def at_first(rows, variables, axis_name):
    """The values along the other axis where the named axis is at its first index."""
    if variables[0] == axis_name:
        return rows[0]
    if variables[1] == axis_name:
        return [row[0] for row in rows]
    raise Unreadable(f"a table has no axis {axis_name}")


def interpolate(points, values, at):
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)
    return values[0]


# Verilog

def read_verilog_ports(path):
    """Ports and their directions of the netlist's module qiu."""
    text = opened(path).read()
    header = re.search(r"module qiu \((.*?)\);", text, re.S)
    if not header:
        raise Unreadable(f"{path}: no module qiu")
    names = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        bits = [name] if high == "" else expand(f"{name}[{high}:{low}]")
        ports.update({bit: direction for bit in bits})
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if set(names) != declared:
        raise Unreadable(f"{path}: ports without declaration: {', '.join(sorted(set(names) ^ declared)[:5])}")
    return ports


# Integration notes

def is_title(lines, index):
    """Whether the line is a section title, underlined with one punctuation character."""
    return (index + 1 < len(lines) and lines[index].strip() != ""
            and re.fullmatch(r"([=\-~^\"'`#*+])\1+", lines[index + 1].rstrip()) is not None
            and len(lines[index + 1].rstrip()) >= len(lines[index].rstrip()))


def read_pin_table(path, title):
    """Edge and layer of each port from the section's simple table."""
    lines = opened(path).read().splitlines()
    starts = [index for index in range(len(lines)) if lines[index].strip() == title and is_title(lines, index)]
    if len(starts) != 1:
        raise Unreadable(f"{path}: {len(starts)} sections titled '{title}'")
    end = next((index for index in range(starts[0] + 2, len(lines)) if is_title(lines, index)), len(lines))
    body = lines[starts[0] + 2:end]
    borders = [index for index, line in enumerate(body) if re.fullmatch(r"=+( +=+)+ *", line)]
    if len(borders) < 3:
        raise Unreadable(f"{path}: section '{title}' holds no simple table")
    spans = [found.span() for found in re.finditer(r"=+", body[borders[0]])]

    def cells(line):
        return [line[start:end if number < len(spans) - 1 else None].strip() for number, (start, end) in enumerate(spans)]

    header = cells(body[borders[0] + 1])
    if header[:3] != ["Pins", "Edge", "Layer"]:
        raise Unreadable(f"{path}: the table of '{title}' has the columns {', '.join(header)}")
    rows = []
    for line in body[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        values = cells(line)
        if values[0]:
            rows.append(values)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], values)]
    if not rows:
        raise Unreadable(f"{path}: the table of '{title}' is empty")
    places = {}
    for values in rows:
        items = re.findall(r"``([^`]+)``", values[0])
        if not items or re.sub(r"``[^`]+``|[, ]", "", values[0]) or values[1] not in EDGES or not re.fullmatch(r"\w+", values[2]):
            raise Unreadable(f"{path}: cannot read the row '{' | '.join(values)}' of '{title}'")
        for item in items:
            for bit in expand(item):
                places.setdefault(bit, []).append((values[1], values[2]))
    return places


# Limits

def first_binding(entries, port, mode, key):
    """Value and file of the first limits entry that matches the port and the mode and gives the key."""
    for source, entry in entries:
        names = entry.get("name", ["*"])
        names = [names] if isinstance(names, str) else names
        if any(fnmatch(port, name) for name in names) and mode in entry.get("modes", [mode]) and key in entry:
            return entry[key], source
    raise Unreadable(f"no limit {key} for {port} in mode {mode}")


def read_limits(config_path):
    config = tomllib.load(opened(config_path, "rb"))
    includes = config.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    clocks, ports = [], []
    for path in includes + [config_path]:
        limits = tomllib.load(opened(path, "rb")) if path != config_path else config
        clocks += [(path, entry) for entry in limits.get("timing", {}).get("clock", [])]
        ports += [(path, entry) for entry in limits.get("timing", {}).get("port", [])]
    return clocks, ports


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(f"check_views: {'ok  ' if condition else 'FAIL'} {message}", flush=True)
        if not condition:
            self.failures += 1
        return condition


def listed(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "") if names else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the revision's folder of views")
    parser.add_argument("--def", dest="def_path", required=True, help="the revision's final DEF")
    parser.add_argument("--signoff", required=True, help="the revision's sign-off configuration")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--pins", required=True, help="title of the revision's pin section in the integration notes")
    parser.add_argument("--lef", help="an abstract other than the folder's qiu.lef")
    parser.add_argument("--liberty", help="a slow model other than the folder's qiu_slow.lib")
    parser.add_argument("--sdc", help="a functional SDC other than the folder's qiu_func.sdc")
    parser.add_argument("--same-pins-as", help="another revision's or grade's LEF, whose size and pins this LEF must equal")
    args = parser.parse_args()
    check = Check()
    views = args.views

    # Find every view
    absent = [name for name in VIEW_FILES if not os.path.exists(os.path.join(views, name)) or not os.path.getsize(os.path.join(views, name))]
    check.expect(not absent, f"{views} holds all {len(VIEW_FILES)} views ({listed(absent)} missing or empty)")

    # Read every view
    lef = read_lef(args.lef or os.path.join(views, "qiu.lef"))
    design = read_def(args.def_path)
    slow_path = args.liberty or os.path.join(views, "qiu_slow.lib")
    library = read_liberty(slow_path)
    liberty = liberty_pins(library, slow_path)
    fast_path = os.path.join(views, "qiu_fast.lib")
    fast = liberty_pins(read_liberty(fast_path), fast_path)
    netlist = read_verilog_ports(os.path.join(views, "qiu.v"))
    supplied = read_verilog_ports(os.path.join(views, "qiu_pg.v"))
    places = read_pin_table(args.integration, args.pins)
    arrival = json.load(opened(os.path.join(views, "arrival_slow.json")))
    derates = re.findall(r"^set_timing_derate -late ([0-9.]+) -cell_delay\s*$",
                         opened(args.sdc or os.path.join(views, "qiu_func.sdc")).read(), re.M)
    if len(derates) != 1:
        raise Unreadable(f"the functional SDC gives {len(derates)} late cell derates")
    derate = float(derates[0])
    clocks, ports = read_limits(args.signoff)

    # Compare signal pins and directions
    reference = {name: pin["direction"] for name, pin in design["pins"].items() if pin["use"] not in SUPPLIES.values()}
    views_of = {
        "LEF": {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES.values()},
        "slow Liberty": {name: pin.attributes.get("direction") for name, pin in liberty.items()},
        "fast Liberty": {name: pin.attributes.get("direction") for name, pin in fast.items()},
        "netlist": netlist,
        "netlist with supplies": {name: direction for name, direction in supplied.items() if name not in SUPPLIES},
    }
    check.expect(len(reference) > 0, f"the DEF holds {len(reference)} signal pins")
    for view, pins in views_of.items():
        check.expect(set(pins) == set(reference), f"{view} has the DEF's signal pins "
                     f"(missing {listed(set(reference) - set(pins))}, extra {listed(set(pins) - set(reference))})")
        wrong = [name for name in reference if name in pins and pins[name] != reference[name]]
        check.expect(not wrong, f"{view} gives every pin the DEF's direction ({listed(wrong)} differ)")

    # Check the supply pins
    lef_supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in SUPPLIES.values()}
    counts = ", ".join(f"{name} {len(pin['shapes'])} shapes" for name, pin in sorted(lef_supplies.items()))
    check.expect({name: pin["use"] for name, pin in lef_supplies.items()} == SUPPLIES
                 and all(layer == SUPPLY_LAYER for pin in lef_supplies.values() for layer, box in pin["shapes"]),
                 f"the LEF's supply pins are VDD and VSS on {SUPPLY_LAYER} ({counts})")
    check.expect(all(supplied.get(name) == "inout" for name in SUPPLIES), "the netlist with supplies has VDD and VSS")

    # Compare pin shapes of LEF and DEF
    differ = [name for name, pin in design["pins"].items()
              if name not in lef["pins"] or sorted(lef["pins"][name]["shapes"]) != sorted(pin["shapes"])]
    check.expect(not differ, f"every LEF pin has the DEF's layer and shapes ({listed(differ)} differ)")
    check.expect(lef["size"] == (design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]),
                 f"the LEF's size {lef['size'][0]:g} x {lef['size'][1]:g} um is the DEF's die")

    # Compare size and pins with another LEF
    if args.same_pins_as:
        other = read_lef(args.same_pins_as)
        differ = sorted(set(lef["pins"]) ^ set(other["pins"]))
        differ += [name for name, pin in lef["pins"].items() if name in other["pins"]
                   and (pin["direction"], pin["use"], sorted(pin["shapes"])) !=
                   (other["pins"][name]["direction"], other["pins"][name]["use"], sorted(other["pins"][name]["shapes"]))]
        check.expect(lef["size"] == other["size"] and not differ,
                     f"the LEF's size and every pin's direction, use, layer and shapes equal {args.same_pins_as} "
                     f"({len(lef['pins'])} pins against {len(other['pins'])}, {listed(differ)} differ)")

    # Check that the keep-out is left to the chip
    keepout = design["keepout"]
    place = f"x {keepout[0]:.2f} to {keepout[2]:.2f} um, y {keepout[1]:.2f} to {keepout[3]:.2f} um" if keepout else "none"
    if check.expect(keepout is not None, f"the DEF blocks the keep-out in the north-east corner ({place})"):
        covered = [layer for layer, box in lef["obstructions"] if overlaps(box, keepout)]
        covered += [name for name, pin in lef["pins"].items() for layer, box in pin["shapes"] if overlaps(box, keepout)]
        footprint = sum((box[2] - box[0]) * (box[3] - box[1]) for layer, box in lef["obstructions"] if layer == "OVERLAP")
        free = lef["size"][0] * lef["size"][1] - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
        check.expect(not covered and abs(footprint - free) < 1.0,
                     f"the LEF's footprint of {footprint:.0f} um2 leaves out the keep-out, and nothing of it lies there ({listed(covered)})")

    # Check edges and layers against the integration notes
    twice = [name for name, entries in places.items() if len(entries) > 1]
    check.expect(not twice, f"'{args.pins}' lists every pin once ({listed(twice)} more often)")
    missing = set(reference) - set(places)
    unknown = set(places) - set(reference)
    check.expect(not missing and not unknown, f"'{args.pins}' lists exactly the signal pins "
                 f"(missing {listed(missing)}, unknown {listed(unknown)})")
    for view, pins in (("LEF", lef["pins"]), ("DEF", design["pins"])):
        wrong = []
        for name, entries in places.items():
            if name not in pins:
                continue
            edge, layer = entries[0]
            found = {(edge_of(box, (0, 0) + lef["size"] if view == "LEF" else design["die"], view, name), shape_layer)
                     for shape_layer, box in pins[name]["shapes"]}
            if found != {(edge, layer)}:
                wrong.append(f"{name} ({', '.join(' '.join(item) for item in sorted(found))})")
        check.expect(not wrong, f"every {view} pin is on the edge and layer that '{args.pins}' gives ({listed(wrong)} are not)")

    # Check that the SDC views stand alone
    for mode, path in (("func", args.sdc or os.path.join(views, "qiu_func.sdc")), ("shift", os.path.join(views, "qiu_shift.sdc"))):
        text = opened(path).read()
        sourced = re.findall(r"^\s*source\b.*$", text, re.M)
        variables = re.findall(r"^[^#\n]*\$.*$", text, re.M)
        delays = re.findall(r"^\s*set_(?:input|output)_delay\b(.*)$", text, re.M)
        bare = [line for line in delays if not re.fullmatch(r" -clock \w+ -m(?:in|ax) -?[0-9.]+ \[get_ports \{[^}]*\}\]", line)]
        check.expect(not sourced and not variables and delays and not bare,
                     f"the {mode} SDC stands alone ({len(sourced)} sourced files, {len(variables)} lines with variables, "
                     f"{len(delays)} port delays, {len(bare)} of them not a number on a clock)")

    # Check the slow model against the port budgets
    #
    # The model counts its arcs from the clock at the clk port, the budgets
    # count from the mean clock arrival L at the registers, and the external
    # registers are clocked with them. An input launched at the edge 0 reaches
    # the port at L + input budget, and the model's setup S counts from the
    # next edge at the port, so the path fits when
    #     L + input budget + S <= period - setup uncertainty.
    # An output is captured outside at period + L, and needs the output budget
    # before that, so with the model's clock to output C the path fits when
    #     C + output budget <= period + L - setup uncertainty.
    # The model and L were both taken without drivers, at an ideal clock edge
    # at the port, so both figures are read at the tables' first clock
    # transition. S is the largest over every data transition and C is read
    # at the specification's port load. The model's setup arcs carry the
    # derates and its clock to output arcs do not, so C is scaled by the SDC's
    # late cell derate, as the chip's timing does with the model.
    templates = {group.arguments[0]: group.attributes for group in library.find("lu_table_template")}
    if library.attributes.get("time_unit") != "1ns" or library.attributes.get("capacitive_load_unit") != ["1", "pF"]:
        raise Unreadable(f"{slow_path}: times must be in ns and loads in pF")
    period, period_source = first_binding(clocks, "clk", "func", "period_ns")
    uncertainty, _ = first_binding(clocks, "clk", "func", "uncertainty_ns")
    level = arrival["clk"]
    allowed = period - uncertainty[1]
    print(f"check_views: period {period} ns, setup uncertainty {uncertainty[1]} ns ({period_source}), "
          f"mean clk arrival L {level:.3f} ns at the slow corner", flush=True)

    setups = []
    for name, pin in liberty.items():
        if not fnmatch(name, "meas_*"):
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") == "clk" and timing.attributes.get("timing_type") == "setup_rising":
                for constraint in timing.find("rise_constraint") + timing.find("fall_constraint"):
                    indices, variables, rows = table(constraint, templates)
                    setups.append((max(at_first(rows, variables, "related_pin_transition")), name))
    inputs = [name for name in reference if fnmatch(name, "meas_*")]
    if check.expect(setups and {name for _, name in setups} == set(inputs), f"the slow model has a setup on clk at each of the {len(inputs)} meas_* pins"):
        setup, worst = max(setups)
        budget, source = first_binding(ports, worst, "func", "input_ns")
        arrival_at_port = level + budget[1]
        margin = allowed - arrival_at_port - setup
        check.expect(margin >= 0, f"meas_* input: budget {budget[1]} ns ({source}), arrival at the port {arrival_at_port:.3f} ns, "
                     f"largest setup {setup:.3f} ns ({worst}), {arrival_at_port + setup:.3f} ns against {allowed:.3f} ns, margin {margin:.3f} ns")

    load_ff, load_source = first_binding(ports, "cw_codeword[0]", "func", "load_ff")
    outputs = [name for name in reference if fnmatch(name, "cw_*")]
    delays = []
    for name, pin in liberty.items():
        if not fnmatch(name, "cw_*"):
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") == "clk" and timing.attributes.get("timing_type") == "rising_edge" \
                    and "sdf_cond" not in timing.attributes:
                for arc in timing.find("cell_rise") + timing.find("cell_fall"):
                    indices, variables, rows = table(arc, templates)
                    along = at_first(rows, variables, "input_net_transition")
                    delays.append((derate * interpolate(indices["total_output_net_capacitance"], along, load_ff / 1000.0), name))
    if check.expect(delays and {name for _, name in delays} == set(outputs), f"the slow model has a late clock to output from clk at each of the {len(outputs)} cw_* pins"):
        delay, worst = max(delays)
        budget, source = first_binding(ports, worst, "func", "output_ns")
        required = period + level - uncertainty[1] - budget[1]
        margin = required - delay
        check.expect(margin >= 0, f"cw_* output: budget {budget[1]} ns ({source}), required at the port {required:.3f} ns, "
                     f"largest clock to output {delay:.3f} ns at {load_ff:g} fF with a derate of {derate} ({worst}), margin {margin:.3f} ns")

    if check.failures:
        print(f"check_views: {check.failures} checks failed", flush=True)
        sys.exit(1)
    print("check_views: every view agrees", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_views: FAIL {error}", flush=True)
        sys.exit(1)
