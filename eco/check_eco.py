#!/usr/bin/env python3
"""ECO clock tree and change count check"""

import argparse
import re
import sys
import tomllib

FILL = re.compile(r"sg13g2_(fill|decap)_")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
GATE = re.compile(r"sg13g2_s?lgcp_")
MACRO = re.compile(r"RM_IHPSG13_")
OUTPUTS = {"X", "Y", "GCLK"}
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CELL_CHANGES = ("added", "removed", "resized", "moved")
PIN_CHANGES = ("pin", "order")


def sections(path):
    """Yield (section, statement) for every statement of COMPONENTS, PINS and NETS."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+\s*;", text)
                if match:
                    section = match.group(1)
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if text.endswith(";"):
                yield section, " ".join(statement)
                statement = []


def read_def(path):
    print(f"check eco: reading {path}", flush=True)
    cells = {}
    pins = {}
    nets = {}
    for section, statement in sections(path):
        if section == "COMPONENTS":
            match = COMPONENT.match(statement)
            if match and not FILL.match(match.group(2)):
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
        elif section == "PINS":
            name = statement.split()[1]
            pins[name] = re.sub(r"\s+", " ", statement)
        else:
            head = statement.split("+", 1)[0]
            name = head.split()[1]
            nets[name] = CONNECTION.findall(head)
    print(f"check eco: {len(cells)} cells, {len(pins)} pins, {len(nets)} nets", flush=True)
    return cells, pins, nets


def read_changes(path):
    """Return the ECO's own list of changes as (kind, name) pairs."""
    print(f"check eco: reading {path}", flush=True)
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2 or fields[0] not in CELL_CHANGES + PIN_CHANGES:
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
            changes.append((fields[0], fields[1]))
    return changes


def read_exceptions(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    names = config.get("frozen", {}).get("except")
    if not isinstance(names, list):
        raise ValueError(f"{path} has no [frozen] except list")
    return names


def clock_tree(cells, nets, roots):
    """Return the tree's cells and, for each port or cell that drives a clock net, its loads."""
    by_driver = {}
    net_of = {}
    for name, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = name
    tree_cells = {}
    loads = {}
    pending = [(root, net_of.get(("PIN", root))) for root in roots]
    while pending:
        driver, net = pending.pop()
        if net is None or driver in loads:
            continue
        loads[driver] = set()
        for inst, pin in nets[net]:
            if inst == "PIN" or inst == driver:
                continue
            loads[driver].add(f"{inst}/{pin}")
            master = cells.get(inst, ("",))[0]
            if BUFFER.match(master) or (GATE.match(master) and pin == "CLK"):
                tree_cells[inst] = cells[inst]
                for output in OUTPUTS:
                    if (inst, output) in net_of:
                        pending.append((inst, net_of[(inst, output)]))
    return tree_cells, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit", type=int, default=800)
    parser.add_argument("--moved-pins", default="", help="regular expression of the pins that may move")
    parser.add_argument("--shift-clock-cell", type=float, default=0.0,
                        help="move one clock buffer of the ECO layout by this many microns before comparing")
    parser.add_argument("--changes", help="the ECO's own list of the cells and pins that it changed")
    parser.add_argument("--frozen", help="sign-off configuration whose [frozen] except list must name exactly those changes")
    args = parser.parse_args()
    if bool(args.changes) != bool(args.frozen):
        parser.error("--changes and --frozen go together")
    failures = []

    base_cells, base_pins, base_nets = read_def(args.base)
    eco_cells, eco_pins, eco_nets = read_def(args.eco)

    # Damage the ECO layout on request
    if args.shift_clock_cell:
        victim = sorted(name for name, cell in eco_cells.items() if BUFFER.match(cell[0]) and name.startswith("clkbuf"))[0]
        master, x, y, orient = eco_cells[victim]
        eco_cells[victim] = (master, x + round(args.shift_clock_cell * 1000), y, orient)
        print(f"check eco: {victim} moved by {args.shift_clock_cell} um on request", flush=True)

    # Compare the clock trees
    roots = ["clk", "hclk"]
    base_tree, base_loads = clock_tree(base_cells, base_nets, roots)
    eco_tree, eco_loads = clock_tree(eco_cells, eco_nets, roots)
    sinks = sum(1 for loads in base_loads.values() for load in loads if load.split("/")[0] not in base_tree)
    print(f"check eco: base clock tree has {len(base_tree)} cells and {sinks} sinks", flush=True)
    for name in sorted(set(base_tree) | set(eco_tree)):
        if base_tree.get(name) != eco_tree.get(name):
            failures.append(f"clock cell {name}: base {base_tree.get(name)}, ECO {eco_tree.get(name)}")
    for driver in sorted(set(base_loads) | set(eco_loads)):
        before = base_loads.get(driver, set())
        after = eco_loads.get(driver, set())
        if before != after:
            failures.append(f"clock loads of {driver}: {len(before - after)} lost, {len(after - before)} gained, such as "
                            f"{sorted(before ^ after)[0]}")
    if not failures:
        print(f"check eco: clock tree identical, {len(eco_tree)} cells in the same places with the same {sinks} sinks", flush=True)

    # Compare macros and pins
    for name, cell in base_cells.items():
        if MACRO.match(cell[0]) and eco_cells.get(name) != cell:
            failures.append(f"SRAM {name} changed: base {cell}, ECO {eco_cells.get(name)}")
    moved_pins = re.compile(args.moved_pins) if args.moved_pins else None
    changed_pins = [name for name in sorted(set(base_pins) | set(eco_pins)) if base_pins.get(name) != eco_pins.get(name)]
    allowed = [name for name in changed_pins if moved_pins and moved_pins.fullmatch(name)]
    for name in changed_pins:
        if name not in allowed:
            failures.append(f"pin {name} changed")
    print(f"check eco: {len(allowed)} pins moved as the ECO asks, {len(changed_pins) - len(allowed)} others changed", flush=True)

    # Count the changed cells
    added = [name for name in eco_cells if name not in base_cells]
    removed = [name for name in base_cells if name not in eco_cells]
    resized = [name for name in eco_cells if name in base_cells and eco_cells[name][0] != base_cells[name][0]]
    moved = [name for name in eco_cells if name in base_cells and eco_cells[name][1:] != base_cells[name][1:]]
    changed = set(added) | set(removed) | set(resized) | set(moved)
    print(f"check eco: {len(added)} added, {len(resized)} resized, {len(moved)} moved, {len(removed)} removed, "
          f"{len(changed)} instances changed against a limit of {args.limit}", flush=True)
    if len(changed) > args.limit:
        failures.append(f"{len(changed)} instances changed, over the limit of {args.limit}")

    # Hold the ECO's list of changes to the layouts
    changes = None
    if args.changes:
        try:
            changes = read_changes(args.changes)
            excepted = read_exceptions(args.frozen)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            failures.append(f"cannot compare the [frozen] exceptions: {error}")
    if changes is not None:
        listed_cells = {name for kind, name in changes if kind in CELL_CHANGES}
        listed_pins = {name for kind, name in changes if kind == "pin"}
        for label, listed, found in (("cells", listed_cells, changed), ("pins", listed_pins, set(changed_pins))):
            if listed != found:
                failures.append(f"the ECO's list of changes and the layouts differ on {label}: "
                                f"{sorted(found - listed)[:5]} changed but not listed, {sorted(listed - found)[:5]} listed but not changed")
        print(f"check eco: the ECO lists {len(listed_cells)} cells and {len(listed_pins)} pins as changed, "
              f"{len(changes)} changes in all", flush=True)

        # Compare the [frozen] exceptions
        kind_of = {}
        for kind, name in changes:
            kind_of.setdefault(name, kind)
        missing = sorted(set(kind_of) - set(excepted))
        extra = sorted(set(excepted) - set(kind_of))
        for name in missing:
            print(f"check eco: add to [frozen] except: {name} ({kind_of[name]})", flush=True)
        for name in extra:
            print(f"check eco: remove from [frozen] except: {name} (not changed by the ECO)", flush=True)
        if missing or extra:
            failures.append(f"[frozen] except in {args.frozen} differs from the ECO's changes: "
                            f"{len(missing)} to add, {len(extra)} to remove")
        else:
            print(f"check eco: [frozen] except names the {len(kind_of)} changed cells and pins", flush=True)

    for failure in failures:
        print(f"check eco: FAIL {failure}", flush=True)
    print(f"check eco: {'FAIL' if failures else 'PASS'}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
