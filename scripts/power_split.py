#!/usr/bin/env python3
"""Power split by cell group"""

import argparse
import csv
import json
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SPARE_FLOP = re.compile(r"^spare_\d+_(hclk_)?flop\d+$")
FLOP_CELL = re.compile(r"^sg13g2_s?dfr")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clk_)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|fanout|load_slew|max_cap)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
TOLERANCE = 0.001

# Rows of the table: group, part and the label printed for them
PARTS = [
    ("clock", "clock_buffers", "clock buffers"),
    ("clock", "clock_gates", "clock gates"),
    ("clock", "spare_leaves", "spare flops' share of leaves"),
    ("clock", "spare_flops", "spare flops"),
    ("sequential", "gated_flops", "flops behind clock gates"),
    ("sequential", "ungated_flops", "flops on ungated clocks"),
    ("hold", "hold_buffers", "hold buffers"),
    ("hold", "delay_cells", "other delay cells"),
    ("rest", "logic", "logic"),
    ("rest", "repair_buffers", "repair buffers"),
    ("rest", "scan_enable", "scan enable buffers"),
    ("rest", "ports", "port buffers"),
    ("rest", "macros", "SRAM macros"),
    ("rest", "spare_gates", "spare gates"),
    ("rest", "ties", "ties and diodes"),
    ("rest", "decap", "decap"),
    ("rest", "fill", "fill"),
]
GROUP_NAMES = {"clock": "clock network", "sequential": "sequential", "hold": "hold and delay", "rest": "rest"}


def fail(message):
    sys.exit(f"power split: FAIL {message}")


def read_instances(path):
    """Return a list of (instance, cell, total_w) from sign-off's instance power."""
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
            try:
                values = [float(fields[index[name]]) for name in COLUMNS[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power field is not a number")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
                fail(f"{path} line {number}: total_w is not the sum of its parts")
            rows.append((fields[index["instance"]], fields[index["cell"]], total))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_cells(paths):
    """Return {cell: area in um2} and {cell: output pins} from LEF macros."""
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        fail(f"no cell size in {', '.join(paths)}")
    return sizes, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return the component names and {net: [(instance, pin)]} of a DEF."""
    components = set()
    nets = {}
    section = None
    net = None
    in_pins = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components.add(unescape(words[1]))
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    in_pins = True
                    words = words[2:]
                if not in_pins:
                    continue
                position = 0
                while position < len(words):
                    word = words[position]
                    if word in ("+", ";"):
                        in_pins = False
                        break
                    if word == "(" and position + 3 < len(words) and words[position + 3] == ")":
                        nets[net].append((unescape(words[position + 1]), words[position + 2]))
                        position += 4
                        continue
                    fail(f"{path}: cannot read the connections of net {net} at '{word}'")
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or no NETS")
    return components, nets


def spare_shares(nets, clock_buffers, spare_flops):
    """Return {clock buffer: share of its sink pins that are spare flop clocks}."""
    shares = {}
    reached = set()
    for connections in nets.values():
        drivers = [instance for instance, pin in connections if instance in clock_buffers and pin == "X"]
        if len(drivers) != 1:
            continue
        sinks = [(instance, pin) for instance, pin in connections if (instance, pin) != (drivers[0], "X")]
        spares = [instance for instance, pin in sinks if instance in spare_flops and pin == "CLK"]
        if spares:
            shares[drivers[0]] = len(spares) / len(sinks)
            reached.update(spares)
    unreached = sorted(spare_flops - reached)
    if unreached:
        fail(f"no clock buffer drives the clock pin of {len(unreached)} spare flops, for example {unreached[0]}")
    return shares


def gated_flops(nets, cells, outputs, flops):
    """Return the flops whose clock passes a clock gate on its way up the tree."""
    driver = {}
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if pin in outputs.get(cells.get(instance), ()):
                driver[net] = instance
    gated = set()
    for flop in flops:
        instance, pin = flop, "CLK"
        for _ in range(100):
            source = driver.get(net_of.get((instance, pin)))
            if source is None or not (CLOCK_BUFFER.match(source) or CLOCK_GATE_CELL.match(cells[source])):
                break
            if CLOCK_GATE_CELL.match(cells[source]):
                gated.add(flop)
                break
            instance, pin = source, "A"
        else:
            fail(f"the clock of {flop} loops in the tree")
    return gated


def classify(instance, cell):
    if CLOCK_BUFFER.match(instance):
        return "clock_buffers"
    if CLOCK_GATE_CELL.match(cell):
        return "clock_gates"
    if FLOP_CELL.match(cell):
        return "spare_flops" if SPARE_FLOP.match(instance) else "ungated_flops"
    if instance.startswith("hold"):
        return "hold_buffers"
    if cell.startswith("sg13g2_dlygate"):
        return "delay_cells"
    if instance.startswith("spare_"):
        return "spare_gates"
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if cell.startswith(("sg13g2_tie", "sg13g2_antenna")):
        return "ties"
    if cell.startswith("sg13g2_decap"):
        return "decap"
    if cell.startswith("sg13g2_fill"):
        return "fill"
    if REPAIR_BUFFER.match(instance):
        return "repair_buffers"
    if instance.startswith("scan_en_buffer"):
        return "scan_enable"
    if PORT_BUFFER.match(instance):
        return "ports"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout's DEF")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with cell sizes, once a file")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--label", default="", help="name of the run, printed in the table")
    args = parser.parse_args()

    # Read the inputs
    try:
        print(f"power split: reading {args.instances}")
        rows = read_instances(args.instances)
        sizes, outputs = read_cells(args.lef)
        with open(args.report) as file:
            figures = json.load(file).get("figures", {})
        print(f"power split: reading {args.def_path}")
        components, nets = read_def(args.def_path)
    except (OSError, ValueError) as error:
        fail(str(error))
    try:
        signoff_mw = float(figures["power_mw"])
    except (KeyError, TypeError, ValueError):
        fail(f"no power_mw figure in {args.report}")

    # Check that the power report and the DEF are of one layout
    names = {instance for instance, _, _ in rows}
    if len(names) != len(rows):
        fail(f"{args.instances} names an instance twice")
    if names != components:
        extra = sorted(names - components)[:1] + sorted(components - names)[:1]
        fail(f"{args.instances} and {args.def_path} differ in {len(names ^ components)} instances, for example {extra[0]}")
    unsized = sorted({cell for _, cell, _ in rows if cell not in sizes})
    if unsized:
        fail(f"no LEF size for {len(unsized)} cells, for example {unsized[0]}")

    # Sort each instance into its part
    parts = {part: {"cells": 0, "area": 0.0, "watts": 0.0} for _, part, _ in PARTS}
    kinds = {}
    for instance, cell, watts in rows:
        part = classify(instance, cell)
        kinds[instance] = part
        parts[part]["cells"] += 1
        parts[part]["area"] += sizes[cell]
        parts[part]["watts"] += watts

    # Move the flops behind clock gates to their own row
    cells = {instance: cell for instance, cell, _ in rows}
    flops = {instance for instance, part in kinds.items() if part == "ungated_flops"}
    gated = gated_flops(nets, cells, outputs, flops)
    for instance, cell, watts in rows:
        if instance not in gated:
            continue
        kinds[instance] = "gated_flops"
        for key, value in (("cells", 1), ("area", sizes[cell]), ("watts", watts)):
            parts["gated_flops"][key] += value
            parts["ungated_flops"][key] -= value

    # Move the spare flops' share of each leaf out of the clock buffers
    clock_buffers = {instance for instance, part in kinds.items() if part == "clock_buffers"}
    spare_flops = {instance for instance, part in kinds.items() if part == "spare_flops"}
    shares = spare_shares(nets, clock_buffers, spare_flops)
    for instance, cell, watts in rows:
        share = shares.get(instance)
        if share is None:
            continue
        for key, value in (("area", sizes[cell]), ("watts", watts)):
            parts["spare_leaves"][key] += share * value
            parts["clock_buffers"][key] -= share * value
    parts["spare_leaves"]["cells"] = len(shares)
    mixed = sum(1 for share in shares.values() if share < 1.0)

    # Check the sum against sign-off
    total_w = sum(watts for _, _, watts in rows)
    parts_w = sum(part["watts"] for part in parts.values())
    total_mw = parts_w * 1e3
    difference = (total_mw - signoff_mw) / signoff_mw
    if abs(difference) > TOLERANCE:
        fail(f"the parts add up to {total_mw:.4f} mW, sign-off gives {signoff_mw:.4f} mW ({difference:+.3%})")
    if abs(parts_w - total_w) > 1e-9 * total_w:
        fail("the parts lost power in the split")

    # Print the table
    title = f"power split {args.label}".rstrip()
    print(f"power split: {title}")
    print(f"{'group':<16} {'part':<30} {'cells':>7} {'area um2':>11} {'power mW':>9} {'share':>7}")
    records = []
    total_area = sum(part["area"] for part in parts.values())
    for group in GROUP_NAMES:
        group_cells = group_area = group_watts = 0
        for row_group, key, label in PARTS:
            if row_group != group:
                continue
            part = parts[key]
            cells = part["cells"]
            shown = f"({cells})" if key == "spare_leaves" else str(cells)
            if key != "spare_leaves":
                group_cells += cells
            group_area += part["area"]
            group_watts += part["watts"]
            print(f"{GROUP_NAMES[group]:<16} {label:<30} {shown:>7} {part['area']:>11.1f} "
                  f"{part['watts'] * 1e3:>9.4f} {part['watts'] / total_w:>7.2%}")
            records.append([args.label, group, key, cells, f"{part['area']:.2f}", f"{part['watts'] * 1e3:.5f}",
                            f"{part['watts'] / total_w * 100:.3f}"])
        print(f"{GROUP_NAMES[group]:<16} {'all':<30} {group_cells:>7} {group_area:>11.1f} "
              f"{group_watts * 1e3:>9.4f} {group_watts / total_w:>7.2%}")
        records.append([args.label, group, "all", group_cells, f"{group_area:.2f}", f"{group_watts * 1e3:.5f}",
                        f"{group_watts / total_w * 100:.3f}"])
    print(f"{'total':<16} {'':<30} {len(rows):>7} {total_area:>11.1f} {total_mw:>9.4f} {1:>7.2%}")
    records.append([args.label, "total", "all", len(rows), f"{total_area:.2f}", f"{total_mw:.5f}", "100.000"])

    # State the rule and the checks
    # The leaves' share is counted in cells under the clock buffers, so it is
    # printed in parentheses and left out of the group's count.
    print(f"power split: {len(shares)} clock buffers drive spare flop clock pins, {mixed} of them other sinks too; "
          "each gives the spare flops its power and area in proportion to their share of its sink pins")
    means = []
    for key, label in (("spare_flops", "a spare flop"), ("ungated_flops", "a flop on an ungated clock"),
                       ("gated_flops", "a flop behind a clock gate")):
        if parts[key]["cells"]:
            means.append(f"{label} {parts[key]['watts'] / parts[key]['cells'] * 1e6:.2f} uW")
    print(f"power split: mean power of {', '.join(means)}")
    cell_area = total_area - sum(parts[key]["area"] for key in ("macros", "decap", "fill"))
    print(f"power split: standard-cell area without decap and fill {cell_area:.1f} um2, "
          f"sign-off cell_area_um2 {figures.get('cell_area_um2', 'not given')}")
    print(f"power split: parts {total_mw:.4f} mW, sign-off power_mw {signoff_mw:.4f} mW, "
          f"difference {difference:+.4%} (limit {TOLERANCE:.1%})")

    # Write the CSV
    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["run", "group", "part", "cells", "area_um2", "power_mw", "share_pct"])
        writer.writerows(records)
    print(f"power split: wrote {args.csv}")


if __name__ == "__main__":
    main()
