#!/usr/bin/env python3
"""Floorplan and scan check of the placed qiu."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from fnmatch import fnmatch

UTILIZATION_TOLERANCE = 0.03
PIN_REACH_FROM_KEEPOUT = 60.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# Legalization moves a spare a few microns among the placed cells; a cell
# further than this from its cluster's point has left the cluster.
SPARE_PLACE_TOLERANCE = 30.0
# The planned points reach every sample within the rule, but legalization
# moves a cluster's cells, so the middle of the placed cells may stand this
# far from its point and reach that much further.
SPARE_REACH_TOLERANCE = 10.0
# The cluster list gives each point to 0.01 um.
SPARE_POINT_ROUNDING = 0.01
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z_]+?)(\d+)$")
SPARE_CLOCKS = {"flop": "clk", "hclk_flop": "hclk"}


SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {[array exists $name] || [string match tcl* $name] || $name in {env argv argv0 argc auto_path errorInfo errorCode}} continue
    puts "$name\t[string map {"\n" " "} [set $name]]"
}
"""


def read_settings(path):
    """Source the settings in tclsh and return the scalar variables."""
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def read_lef(paths):
    """Sizes and pin directions of the LEF macros."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, pins, blockages, supply layers and net connections."""
    text = open(path).read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [part.strip() for part in found.group(1).split(";") if part.strip()] if found else []

    design["components"] = {}
    for entry in section("COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            place = (int(x) / scale, int(y) / scale) if x is not None else None
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
            design["components"][unescape(name)] = {"master": master, "place": place, "orient": orient,
                                                    "halo": [int(value) / scale for value in halo.groups()] if halo else None}
    design["pins"] = {}
    for entry in section("PINS"):
        found = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not found:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][unescape(found.group(1))] = {
            "net": unescape(found.group(2)), "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "direction": direction.group(1) if direction else None, "special": "+ SPECIAL" in entry}
    design["blockages"] = []
    for entry in section("BLOCKAGES"):
        found = re.match(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            kind = found.group(2) or "PLACEMENT"
            design["blockages"].append((kind, [int(value) / scale for value in found.groups()[2:]]))
    design["supply_shapes"] = []
    for entry in section("SPECIALNETS"):
        for layer, width, coordinates in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ ((?:\( [-\d* ]+ \) ?)+)", entry):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: \S+)? \)", coordinates)
            xs, ys = [], []
            for x, y in points:
                xs.append(int(x) / scale if x != "*" else xs[-1])
                ys.append(int(y) / scale if y != "*" else ys[-1])
            half = int(width) / scale / 2
            kind = "strap" if int(width) else "via"
            design["supply_shapes"].append((layer, [min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half], kind))
    design["nets"] = {}
    for entry in section("NETS"):
        found = re.match(r"- (\S+)(.*)", entry, re.S)
        if found:
            connections = re.split(r"\s\+\s", found.group(2), maxsplit=1)[0]
            pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
            design["nets"][unescape(found.group(1))] = pins
    return design


def read_signal_wires(path, scale):
    """Layer and bounding box of each routed segment of the signal nets."""
    text = open(path).read()
    found = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    wires = []
    for layer, coordinates in re.findall(r"(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+)? ((?:\( [-\d* ]+\) ?(?:\S+ )?)+)",
                                         found.group(1) if found else ""):
        xs, ys = [], []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", coordinates):
            xs.append(int(x) / scale if x != "*" else xs[-1])
            ys.append(int(y) / scale if y != "*" else ys[-1])
        if xs:
            wires.append((layer, [min(xs), min(ys), max(xs), max(ys)]))
    return wires


def tcl_pairs(text):
    """The pairs of a Tcl list of two-element lists, such as {0 0} {0 1}."""
    return [tuple(int(value) for value in pair.split()) for pair in re.findall(r"\{([^{}]*)\}", text)]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}", flush=True)
        if not condition:
            self.failures += 1
        return condition


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return [x, y, x + width, y + height]


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_spare_kit(settings):
    """Kind, cell, count and input levels of one cluster, and the tie cells they need."""
    kit = {}
    for kind, master, count, levels in re.findall(r"(\S+)\s+(\S+)\s+(\d+)\s+\{([^}]*)\}", settings["spare_cells"]):
        words = levels.split()
        kit[kind] = {"master": master, "count": int(count), "levels": dict(zip(words[::2], map(int, words[1::2])))}
    return kit


def check_spares(check, path, settings, design, sizes, directions, placed, used_path=None):
    """Spare clusters: kit, places, reach, keep-outs, ties and scan chains."""
    components = design["components"]
    if not check.expect(path and os.path.exists(path), f"the spare cluster list {path or '(none given)'} exists"):
        return
    clusters = {}
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            clusters[words[0]] = {"point": (float(words[1]), float(words[2])), "cells": words[3:]}
    kit = read_spare_kit(settings)
    fanout = int(settings["spare_tie_fanout"])
    print(f"check_floorplan: {len(clusters)} spare clusters listed in {path}", flush=True)

    # Kit of each cluster and the cells in the layout
    def expected_cells(cells):
        kinds = dict((kind, entry["count"]) for kind, entry in kit.items())
        hclk = sum(1 for name in cells if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == "hclk_flop")
        if hclk:
            kinds["hclk_flop"] = int(settings["spare_hclk_flops"])
        levels = [level for kind, count in kinds.items() for number in range(count)
                  for level in kit["flop" if kind == "hclk_flop" else kind]["levels"].values()]
        kinds["tielo"] = -(-levels.count(0) // fanout)
        kinds["tiehi"] = -(-levels.count(1) // fanout)
        return kinds

    master_of = {kind: entry["master"] for kind, entry in kit.items()}
    master_of.update({"hclk_flop": kit["flop"]["master"], "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"})
    wrong_kit, missing, other, counts, cluster_of = [], [], [], defaultdict(int), {}
    hclk_clusters = 0
    for cluster, entry in clusters.items():
        kinds = expected_cells(entry["cells"])
        hclk_clusters += "hclk_flop" in kinds
        wanted = sorted(f"spare_{cluster}_{kind}{number}" for kind, count in kinds.items() for number in range(count))
        if sorted(entry["cells"]) != wanted:
            wrong_kit.append(cluster)
        for name in entry["cells"]:
            cluster_of[name] = cluster
            kind = SPARE_NAME.match(name).group(2) if SPARE_NAME.match(name) else None
            if name not in components:
                missing.append(name)
            elif components[name]["master"] != master_of.get(kind):
                other.append(f"{name} ({components[name]['master']})")
            else:
                counts[kind] += 1
    unlisted = [name for name in components if SPARE_NAME.match(name) and name not in cluster_of]
    check.expect(not wrong_kit and hclk_clusters == int(settings["spare_hclk_clusters"]),
                 f"every spare cluster holds the settings' kit, with hclk flops in {hclk_clusters} of them "
                 f"({', '.join(wrong_kit[:5]) or 'no cluster differs'})")
    summary = ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts))
    check.expect(not missing and not other and not unlisted,
                 f"{sum(counts.values())} spare cells in the layout as listed ({summary}; missing: {', '.join(missing[:3]) or 'none'}"
                 f"{' and ' + str(len(missing) - 3) + ' more' if len(missing) > 3 else ''}; other cell: {', '.join(other[:3]) or 'none'}; "
                 f"unlisted: {', '.join(unlisted[:3]) or 'none'})")

    # Places
    def centre(name):
        component = components[name]
        width, height = sizes[component["master"]]
        return component["place"][0] + width / 2, component["place"][1] + height / 2

    present = {name: centre(name) for name in cluster_of if name in components and components[name]["place"]}
    far = max(((math.hypot(x - clusters[cluster_of[name]]["point"][0], y - clusters[cluster_of[name]]["point"][1]), name)
               for name, (x, y) in present.items()), default=(0.0, "none"))
    check.expect(far[0] <= SPARE_PLACE_TOLERANCE,
                 f"every spare lies within {SPARE_PLACE_TOLERANCE:g} um of its cluster's point (furthest {far[1]}, {far[0]:.1f} um)")
    blocked = [box for kind, box in design["blockages"] if kind == "PLACEMENT"] + [placed["keepout"]]
    for component in components.values():
        if component["master"] in sizes and component["halo"] is not None:
            left, bottom, right, top = component["halo"]
            box = macro_box(component, sizes)
            blocked.append([box[0] - left, box[1] - bottom, box[2] + right, box[3] + top])
    inside = [name for name in present if any(overlaps(macro_box(components[name], sizes), box) for box in blocked)]
    check.expect(not inside, f"no spare in a macro's halo or the keep-out ({', '.join(inside[:3]) or 'none'})")

    # Reach over the standard-cell area
    # Every third row is sampled every 10 um, from the planned points and from
    # the middle of each cluster's placed cells.
    points = defaultdict(list)
    for name, place in present.items():
        points[cluster_of[name]].append(place)
    middle_of = {cluster: (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))
                 for cluster, places in points.items()}
    middles = list(middle_of.values())
    planned = [entry["point"] for entry in clusters.values()]
    offset = max(((math.hypot(x - clusters[cluster]["point"][0], y - clusters[cluster]["point"][1]), cluster)
                  for cluster, (x, y) in middle_of.items()), default=(0.0, "none"))
    check.expect(offset[0] <= SPARE_REACH_TOLERANCE,
                 f"the middle of each cluster's cells lies within {SPARE_REACH_TOLERANCE:g} um of its planned point "
                 f"(furthest cluster {offset[1]}, {offset[0]:.1f} um)")
    row_boxes = placed["row_boxes"]
    bottom = min((box[1] for box in row_boxes), default=0.0)
    samples = []
    for box in row_boxes:
        if round((box[1] - bottom) / 3.78) % 3:
            continue
        y = (box[1] + box[3]) / 2
        x = box[0] + 5.0
        while x < box[2]:
            samples.append((x, y))
            x += 10.0

    def farthest(centres):
        worst, where = 0.0, None
        for x, y in samples:
            distance = min((math.hypot(x - px, y - py) for px, py in centres), default=float("inf"))
            if distance > worst:
                worst, where = distance, (x, y)
        return worst, f" at {where[0]:.0f} {where[1]:.0f}" if where else ""

    limit = float(settings["spare_reach"])
    check.expect(len(samples) > 0, f"{len(samples)} samples of the standard-cell area")
    worst, at = farthest(planned)
    check.expect(worst <= limit + SPARE_POINT_ROUNDING,
                 f"every sample is within {worst:.1f} um of a planned cluster point{at} (limit {limit:g} um)")
    worst, at = farthest(middles)
    check.expect(worst <= limit + SPARE_REACH_TOLERANCE,
                 f"every point of the standard-cell area is within {worst:.1f} um of a spare cluster{at} "
                 f"(limit {limit:g} um and {SPARE_REACH_TOLERANCE:g} um tolerance)")

    # Ties and open outputs
    # Spares that a metal ECO took are left out; each must be a spare.
    used = set()
    if used_path is not None:
        if not check.expect(os.path.exists(used_path), f"the list of spares that the ECO took, {used_path}, exists"):
            return
        used = {line.split()[0] for line in open(used_path) if line.strip() and not line.startswith("#")}
        check.expect(used and used <= set(cluster_of), f"the ECO took {len(used)} spares, all of them listed spares "
                     f"({', '.join(sorted(used - set(cluster_of))[:3]) or 'none other'})")
    net_of, driver, loads = placed["net_of"], placed["driver"], placed["loads"]
    loose = []
    for name, cluster in cluster_of.items():
        if name not in components or name in used:
            continue
        kind = SPARE_NAME.match(name).group(2)
        master = components[name]["master"]
        if kind in ("tielo", "tiehi"):
            net = net_of.get((name, "L_LO" if kind == "tielo" else "L_HI"))
            # A tie whose inputs the ECO took all may drive nothing.
            least = 0 if used else 1
            if (net is None and not used) or not least <= len(loads.get(net, [])) <= fanout:
                loose.append(f"{name} drives {len(loads.get(net, []))} pins")
            continue
        for pin, level in kit["flop" if kind == "hclk_flop" else kind]["levels"].items():
            source = driver.get(net_of.get((name, pin)), ("", ""))[0]
            if not (source.startswith(f"spare_{cluster}_tie") and components.get(source, {}).get("master") == ("sg13g2_tiehi" if level else "sg13g2_tielo")):
                loose.append(f"{name}/{pin} is not on its cluster's {'tiehi' if level else 'tielo'}")
        if kind in SPARE_CLOCKS:
            continue
        for pin, direction in directions.get(master, {}).items():
            if direction == "OUTPUT" and loads.get(net_of.get((name, pin))):
                loose.append(f"{name}/{pin} drives a load")
        if kind == "diode" and any((name, pin) in net_of for pin in directions.get(master, {})):
            loose.append(f"{name} is connected")
    check.expect(not loose, f"spare inputs rest on their cluster's ties, gate outputs and diodes are open ({'; '.join(loose[:3]) or 'all as placed'})")

    # Scan chains
    chain_of, clocks, clock_of = placed["chain_of"], placed["clocks"], placed["clock_of"]
    stray = []
    for name in cluster_of:
        kind = SPARE_NAME.match(name).group(2) if SPARE_NAME.match(name) else None
        if kind not in SPARE_CLOCKS or name not in components:
            continue
        own = SPARE_CLOCKS[kind]
        if name not in chain_of:
            stray.append(f"{name} on no chain")
        elif clocks[chain_of[name]] != own or clock_of(net_of.get((name, "CLK"))) != own:
            stray.append(f"{name} on chain {chain_of[name]}")
    flops = sum(1 for name in present if SPARE_NAME.match(name).group(2) in SPARE_CLOCKS)
    check.expect(not stray, f"each of the {flops} spare flops is on a chain of its own clock ({', '.join(stray[:3]) or 'all on theirs'})")
    ending = [name for name in placed["ends"] if name in cluster_of]
    check.expect(not ending, f"no chain ends on a spare ({', '.join(ending) or 'none does'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="the stitch's chain list, compared with the chains found")
    parser.add_argument("--routed", action="store_true", help="also check the layers and places of signal wires")
    parser.add_argument("--spares", help="the spare stage's cluster list")
    parser.add_argument("--used-spares", help="the spares that a metal ECO took, one name a line")
    parser.add_argument("--eco-pins", action="store_true", help="codeword ports 5 and 6 are on the north edge, as in the I/O ECO revision")
    args = parser.parse_args()
    check = Check()

    # Read settings, views and the placed design
    print(f"check_floorplan: reading {args.settings} and {args.def_path}", flush=True)
    settings = read_settings(args.settings)
    macro_names = settings["macro_names"].split()
    lefs = [settings["tech_lef"], settings["cell_lef"]]
    for name in macro_names:
        own = os.path.join(settings["platform_dir"], "lef", name + ".lef")
        lefs.append(own if os.path.exists(own) else os.path.join(settings["sram_dir"], "lef", name + ".lef"))
    sizes, directions = read_lef(lefs)
    design = read_def(args.def_path)
    components, pins = design["components"], design["pins"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline and keep-out
    aspect = float(settings["aspect_ratio"])
    check.expect(abs(width / height - aspect) < 0.01, f"outline {width:.2f} x {height:.2f} um is {aspect}:1 wider east-west")
    side = width * float(settings["keepout_share"])
    keepout = [die[2] - side, die[3] - side, die[2], die[3]]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", open(args.def_path).read(), re.M)
    scale = design["units"]
    row_boxes = [[int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale, int(y) / scale + 3.78]
                 for x, y, count, step in rows]
    core = [min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes)] if row_boxes else die
    margin = float(settings["core_margin"])
    check.expect(core[0] - die[0] >= margin - 0.01 and core[1] - die[1] >= margin - 0.01 and die[2] - core[2] >= margin - 0.01
                 and die[3] - core[3] >= margin - 0.01, f"core lies at least {margin:g} um inside the die")
    check.expect(not any(overlaps(box, keepout) for box in row_boxes), "no placement row enters the keep-out")
    blocked = {kind for kind, box in design["blockages"]
               if box[0] <= keepout[0] + 0.01 and box[1] <= keepout[1] + 0.01 and box[2] >= keepout[2] - 0.01 and box[3] >= keepout[3] - 0.01}
    wanted = {"PLACEMENT", *SIGNAL_LAYERS, "TopMetal1", "TopMetal2"}
    check.expect(wanted <= blocked, f"keep-out {side:.2f} um square is blocked for placement and on every metal "
                 f"(missing: {', '.join(sorted(wanted - blocked)) or 'none'})")

    # Nothing inside the keep-out
    inside = []
    for name, component in components.items():
        if component["place"] is None:
            continue
        size = sizes.get(component["master"])
        if size is None:
            inside.append(f"{name} (unknown master {component['master']})")
            continue
        if overlaps(macro_box(component, sizes), keepout):
            inside.append(name)
    check.expect(not inside, f"no cell or macro in the keep-out ({len(inside)} found{': ' + ', '.join(inside[:3]) if inside else ''})")
    grid_inside = [layer for layer, box, kind in design["supply_shapes"] if overlaps(box, keepout)]
    check.expect(not grid_inside, f"no supply wire in the keep-out ({len(grid_inside)} found)")
    pins_inside = [name for name, pin in pins.items() if pin["place"] and keepout[0] < pin["place"][0] < keepout[2]
                   and keepout[1] < pin["place"][1] < keepout[3] and not pin["special"]]
    check.expect(not pins_inside, f"no signal pin in the keep-out ({', '.join(pins_inside[:3]) or 'none'})")

    # Utilization of the core less the keep-out
    cell_area = macro_area = 0.0
    for component in components.values():
        master = component["master"]
        if master not in sizes or fnmatch(master, "sg13g2_fill*") or fnmatch(master, "sg13g2_decap*"):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in macro_names:
            macro_area += area
        else:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    usable = core_area - max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])
    utilization = (cell_area + macro_area) / usable if usable > 0 else 0.0
    target = float(settings["utilization"])
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% of the core less the keep-out (cells {cell_area:.0f} um2, macros "
                 f"{macro_area:.0f} um2, usable {usable:.0f} um2) is within {100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")

    # Macro places and orientations
    def placed(master):
        return sorted((name for name, component in components.items() if component["master"] == master), key=dictionary_key)

    queue_macro = settings["queue_macro"]
    imems, dmems, queues = placed(settings["imem_macro"]), placed(settings["dmem_macro"]), placed(queue_macro)
    slots = tcl_pairs(settings["queue_slots"])
    check.expect(len(imems) == 2 and len(dmems) == 1 and len(queues) == len(slots),
                 f"macros: {len(imems)} instruction, {len(dmems)} data and {len(queues)} queue SRAMs")
    row_height = 3.78
    boxes = {name: macro_box(components[name], sizes) for name in imems + dmems + queues}
    queue_height = sizes[queue_macro][1] if queue_macro in sizes else 0.0
    if len(imems) == 2:
        top, lower = boxes[imems[0]], boxes[imems[1]]
        check.expect(components[imems[0]]["orient"] == "N" and abs(top[0] - core[0]) < 0.01 and core[3] - top[3] < row_height,
                     f"IMEM 0 ({imems[0]}) is R0 in the north-west corner")
        check.expect(components[imems[1]]["orient"] == "FS" and abs(lower[0] - core[0]) < 0.01
                     and top[1] - lower[3] >= float(settings["line_channel"]) - 0.01,
                     f"IMEM 1 ({imems[1]}) is MX below IMEM 0 with a {top[1] - lower[3]:.2f} um line buffer channel")
    if dmems:
        box = boxes[dmems[0]]
        check.expect(components[dmems[0]]["orient"] == "FS" and abs(box[0] - core[0]) < 0.01 and abs(box[1] - core[1]) < 0.01,
                     f"DMEM ({dmems[0]}) is MX in the south-west corner")
    head_channel = float(settings["head_channel"])
    columns = sorted({round(boxes[name][0], 2) for name in queues})
    rows = []
    for name in sorted(queues, key=lambda name: boxes[name][1]):
        if not rows or boxes[name][1] - rows[-1][0] > queue_height / 2:
            rows.append([boxes[name][1], []])
        rows[-1][1].append(name)
    row_of = {name: number for number, (y, names) in enumerate(rows) for name in names}
    channels = {}
    for index, name in enumerate(queues):
        box = boxes[name]
        above = [boxes[other] for other in queues if boxes[other][1] > box[1] + 1 and overlaps(
            [box[0], box[3], box[2], box[3] + head_channel], boxes[other])]
        check.expect(components[name]["orient"] == "FS" and not above,
                     f"queue {index + 1} ({name}) is MX in column {columns.index(round(box[0], 2)) + 1}, row {row_of[name] + 1}, "
                     f"with its {head_channel:g} um head channel free")
        # A channel that runs into the keep-out reaches the east edge along
        # the keep-out's south side instead.
        channel = [box[0] + 0.01, box[3] + 0.01, core[2], box[3] + head_channel - 0.01]
        along = ""
        if overlaps(channel, keepout):
            channel[2] = keepout[0]
            channel_south = [box[2] + 0.01, keepout[1] - head_channel + 0.01, core[2], keepout[1] - 0.01]
            along = " along the keep-out's south side"
        eastward = [other for other in boxes if other != name and (overlaps(channel, boxes[other])
                    or along and overlaps(channel_south, boxes[other]))]
        check.expect(not eastward, f"the head channel of queue {index + 1} opens to the east edge{along} "
                     f"({', '.join(eastward) or 'no macro in the way'})")
        channels[index] = (box[3], box[3] + head_channel)
    for number, (y, names) in enumerate(rows):
        check.expect(max(boxes[name][1] for name in names) - min(boxes[name][1] for name in names) < 0.01,
                     f"the head channels of row {number + 1} line up ({len(names)} of them)")
    # The settings' top slot row holds the queues whose ports sit below the
    # keep-out, the east column's nearest it.
    top_slot_row = max((row for row, column in slots), default=0)
    top_lanes = sorted((lane for lane, (row, column) in enumerate(slots) if row == top_slot_row),
                       key=lambda lane: slots[lane][1])
    if len(queues) == len(slots):
        top_row = rows[-1][1]
        numbers = [str(lane + 1) for lane in top_lanes]
        check.expect(sorted(top_row) == sorted(queues[lane] for lane in top_lanes),
                     f"queue{'s' if len(numbers) > 1 else ''} {' and '.join(numbers)} alone {'are' if len(numbers) > 1 else 'is'} "
                     f"in the top row ({', '.join(top_row)})")
        nearest = top_lanes[-1]
        check.expect(all(boxes[queues[nearest]][0] > boxes[queues[lane]][0] for lane in top_lanes[:-1]),
                     f"queue {nearest + 1} is the one nearest the keep-out")
        east = max(boxes[name][2] for name in queues)
        check.expect(0 <= core[2] - east < 20, f"the queue block reaches to {core[2] - east:.2f} um of the east core edge")
    corridor = float(settings["eco_corridor"])
    band = [keepout[0] - corridor, keepout[1] - corridor, keepout[2], keepout[3]]
    crowding = [name for name, box in boxes.items() if overlaps(box, band)]
    check.expect(not crowding, f"no macro within the {corridor:g} um ECO corridor beside the keep-out ({', '.join(crowding) or 'none'})")
    outside = [name for name, box in boxes.items() if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01
               or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01]
    check.expect(not outside, f"every macro lies inside the core ({', '.join(outside) or 'none outside'})")
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    check.expect(not clashes, "no macros overlap")

    # Pin sides
    def side_of(pin):
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    # The I/O ECO revision has codeword ports 5 and 6 on the north edge.
    moved = {f"cw_codeword[{8 * (port - 1) + bit}]" for port in (5, 6) for bit in range(8)} | {"cw_trigger[4]", "cw_trigger[5]"}
    moved = moved if args.eco_pins else set()
    groups = {
        "west": [name for name in pins if re.match(r"h|scan_", name)],
        "south": [name for name in pins if name.startswith("meas_")],
        "east": [name for name in pins if name.startswith("cw_") and name not in moved],
        "north": [name for name in pins if name in ("clk", "rst_n")],
    }
    if moved:
        groups["north ECO"] = sorted(name for name in pins if name in moved)
    for edge, names in groups.items():
        wrong = [name for name in names if pins[name]["place"] is None or side_of(pins[name]) != edge.split()[0]]
        check.expect(names and not wrong, f"{len(names)} pins on the {edge} edge ({', '.join(wrong[:3]) or 'all there'})")
    ahb = [pins[name]["place"][1] for name in groups["west"] if not name.startswith("scan_") and pins[name]["place"]]
    scan = [pins[name]["place"][1] for name in groups["west"] if name.startswith("scan_") and pins[name]["place"]]
    check.expect(ahb and scan and max(scan) < min(ahb), "scan pins lie south of the AHB group")
    near = [name for name in groups["north"] if pins[name]["place"] and not
            (keepout[0] - PIN_REACH_FROM_KEEPOUT <= pins[name]["place"][0] <= keepout[0])]
    check.expect(not near, f"clk and rst_n enter within {PIN_REACH_FROM_KEEPOUT:g} um west of the keep-out")
    triggers = [name for name in pins if name.startswith("cw_trigger[")]
    codewords = [name for name in pins if name.startswith("cw_codeword[")]
    check.expect(len(triggers) == len(queues) and len(codewords) == 8 * len(queues),
                 f"{len(triggers)} codeword ports ({len(codewords)} codeword and {len(triggers)} trigger pins) for {len(queues)} queues")
    if len(queues) == len(slots):
        middles = {}
        for port in range(1, len(queues) + 1):
            lane = port - 1
            names = [f"cw_codeword[{8 * lane + bit}]" for bit in range(8)] + [f"cw_trigger[{lane}]"]
            ys = [pins[name]["place"][1] for name in names if name in pins and pins[name]["place"]]
            if ys:
                middles[port] = sum(ys) / len(ys)
            if lane not in top_lanes:
                low, high = channels[lane]
                check.expect(len(ys) == 9 and all(low <= y <= high for y in ys),
                             f"codeword port {port} faces the head channel of queue {port} (y {low:.1f} to {high:.1f})")
            elif moved and port in (5, 6):
                xs = [pins[name]["place"][0] for name in names if name in pins and pins[name]["place"]]
                check.expect(len(xs) == 9 and all(keepout[0] - corridor - 150 <= x <= keepout[0] - corridor for x in xs),
                             f"codeword port {port} sits on the north edge west of the ECO corridor")
            else:
                check.expect(len(ys) == 9 and all(keepout[1] - 150 <= y <= keepout[1] for y in ys),
                             f"codeword port {port} sits at the top of the east edge below the keep-out")
        if "codeword_port_order" in settings:
            order = [int(port) for port in settings["codeword_port_order"].split()]
            found = sorted((port for port in middles if port not in (5, 6) or not moved), key=middles.get)
            check.expect(found == [port for port in order if port in found] and len(found) == len(order) - (2 if moved else 0),
                         f"codeword ports lie on the east edge from south to north in the order {' '.join(map(str, found))} "
                         f"(settings: {' '.join(map(str, order))})")

    # Routing and grid layers
    check.expect(settings["routing_layer_top"] == "Metal5" and settings["routing_layer_bottom"] in SIGNAL_LAYERS,
                 f"signals route on {settings['routing_layer_bottom']} to {settings['routing_layer_top']}")
    supply_layers = {layer for layer, box, kind in design["supply_shapes"] if kind == "strap"}
    check.expect(supply_layers == {"Metal1", "Metal5", "TopMetal1"},
                 f"the grid draws wires on {', '.join(sorted(supply_layers)) or 'no layer'}, which must be Metal1, Metal5 and TopMetal1")
    vertical = [box for layer, box, kind in design["supply_shapes"] if layer == "TopMetal1" and box[3] - box[1] > box[2] - box[0]]
    horizontal = [box for layer, box, kind in design["supply_shapes"] if layer == "Metal5" and box[2] - box[0] > box[3] - box[1]]
    check.expect(vertical and horizontal, f"{len(vertical)} vertical TopMetal1 straps and {len(horizontal)} horizontal Metal5 straps")
    supply_pins = {pin["layer"] for pin in pins.values() if pin["special"]}
    check.expect(supply_pins == {"TopMetal1"}, f"supply pins on {', '.join(sorted(filter(None, supply_pins))) or 'nothing'}")

    # Signal wires of the routed block
    if args.routed:
        wires = read_signal_wires(args.def_path, design["units"])
        layers = {layer for layer, box in wires}
        check.expect(wires and layers <= set(SIGNAL_LAYERS),
                     f"{len(wires)} signal wire segments, on {', '.join(sorted(layers)) or 'no layer'}, all on Metal1 to Metal5")
        check.expect(not any(layer == "Metal1" and box[2] - box[0] > 20 or layer == "Metal1" and box[3] - box[1] > 20
                             for layer, box in wires), "Metal1 carries no signal wire longer than 20 um")
        crossing = [box for layer, box in wires if overlaps(box, keepout)]
        check.expect(not crossing, f"no signal wire in the keep-out ({len(crossing)} found)")
        supply_layers = {layer for layer, box, kind in design["supply_shapes"]}
        check.expect("TopMetal2" not in supply_layers and "TopMetal2" not in layers, "nothing is drawn on TopMetal2")

    # Scan chains and their clocks
    driver = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            master = components[instance]["master"] if instance in components else None
            if instance == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif master and directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {(instance, pin): net for net, connections in design["nets"].items() for instance, pin in connections}
    clock_cache = {}

    def clock_of(net):
        """The clock port behind buffers and clock gates."""
        if net in clock_cache:
            return clock_cache[net]
        clock_cache[net] = None
        source = driver.get(net)
        found = None
        if source and source[0] == "PIN":
            found = source[1]
        elif source:
            master = components[source[0]]["master"]
            pin = "CLK" if "gcp" in master else "A" if re.match(r"sg13g2_(buf|inv)_", master) else None
            if pin and (source[0], pin) in net_of:
                found = clock_of(net_of[(source[0], pin)])
        clock_cache[net] = found
        return found

    def data_origin(net, depth=0):
        """Where a data pin's value starts: a clock, 'port', 'constant' or 'logic'."""
        source = driver.get(net)
        if source is None:
            return "constant"
        if source[0] == "PIN":
            return "port"
        master = components[source[0]]["master"]
        if master.startswith("sg13g2_tie"):
            return "constant"
        if re.match(r"sg13g2_(buf|inv|dlygate)", master) and depth < 50:
            return data_origin(net_of.get((source[0], "A")), depth + 1)
        if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_dfr"):
            return clock_of(net_of.get((source[0], "CLK")))
        return "logic"

    flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    plain = [name for name, component in components.items() if re.match(r"sg13g2_(dfrb|dlh|dll)", component["master"])]
    check.expect(not plain, f"every flop is a scan flop ({len(plain)} plain flops or latches{': ' + plain[0] if plain else ''})")
    clocks = settings["scan_chain_clocks"].split()
    count = int(settings["scan_chain_count"])
    seen, lengths, chain_clocks, ends = set(), [], [], []
    chain_of = {}
    def scan_loads(net, inverted=False, depth=0):
        """Pins that take the net's value, also behind buffers and inverter pairs."""
        found = []
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"] if instance in components else ""
            if re.match(r"sg13g2_(buf|dlygate)", master) and depth < 20:
                found += scan_loads(net_of.get((instance, "X")), inverted, depth + 1)
            elif re.match(r"sg13g2_inv_", master) and depth < 20:
                found += scan_loads(net_of.get((instance, "Y")), not inverted, depth + 1)
            elif not inverted:
                found.append((instance, pin))
        return found

    for index in range(count):
        net = pins.get(f"scan_in[{index}]", {}).get("net")
        chain = []
        while net is not None:
            following = [(instance, pin) for instance, pin in scan_loads(net) if pin == "SCD" and instance in flops]
            if len(following) != 1:
                break
            instance = following[0][0]
            if instance in seen:
                break
            seen.add(instance)
            chain_of[instance] = index
            chain.append(instance)
            net = net_of.get((instance, "Q"))
        reaches = net is not None and ("PIN", f"scan_out[{index}]") in scan_loads(net)
        domains = {clock_of(net_of.get((instance, "CLK"))) for instance in chain}
        lengths.append(len(chain))
        chain_clocks.append(domains)
        check.expect(chain and reaches and domains == {clocks[index]},
                     f"chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}], all on {', '.join(sorted(map(str, domains))) or 'nothing'}")
        if chain:
            origin = data_origin(net_of.get((chain[-1], "D")))
            check.expect(origin in ("logic", clocks[index]), f"chain {index} ends on {chain[-1]}, which is no synchronizer's first stage")
            ends.append(chain[-1])
    check.expect(seen == flops, f"{len(seen)} of {len(flops)} scan flops are on a chain")
    for clock in set(clocks):
        own = [lengths[index] for index in range(count) if clocks[index] == clock]
        check.expect(own and max(own) - min(own) <= 1, f"chains on {clock} are balanced ({min(own, default=0)} to {max(own, default=0)} flops)")
    if args.chains:
        listed = [line.split() for line in open(args.chains) if line.strip()]
        check.expect(len(listed) == count and all(int(row[2]) == lengths[int(row[0])] for row in listed),
                     f"the stitch's list {args.chains} agrees with the chains found")

    # Spare cells
    if "spare_pitch" in settings:
        spare_design = {"row_boxes": row_boxes, "keepout": keepout, "net_of": net_of, "driver": driver, "loads": loads,
                        "chain_of": chain_of, "ends": ends, "clocks": clocks, "clock_of": clock_of}
        check_spares(check, args.spares, settings, design, sizes, directions, spare_design, args.used_spares)

    print(f"check_floorplan: {check.failures} failed", flush=True)
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
