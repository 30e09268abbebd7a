# Pin table of a final DEF for the integration notes
# Run as: python3 scripts/pin_table.py --def build/flow_q512/final.def
# Prints a reStructuredText table with a row for each bus or group of
# ports on one edge: edge, layer, and the pin centres' range along the edge.

import argparse
import re
import sys
from collections import OrderedDict

EDGE_ORDER = ["north", "east", "south", "west"]


def read_pins(path):
    """Name, layer and centre of each signal pin, and the die size."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"pin table: FAIL {path} has no units, die area or pins")
    scale = float(units.group(1))
    width, height = int(die.group(1)) / scale, int(die.group(2)) / scale
    pins = []
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        head = re.match(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION \S+ \+ USE (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not head or not place or not shape:
            sys.exit(f"pin table: FAIL cannot read the pin entry '{' '.join(entry.split()[:12])}'")
        if head.group(2) != "SIGNAL":
            continue
        x = (int(place.group(1)) + (int(shape.group(2)) + int(shape.group(4))) / 2) / scale
        y = (int(place.group(2)) + (int(shape.group(3)) + int(shape.group(5))) / 2) / scale
        pins.append((head.group(1).replace("\\", ""), shape.group(1), x, y))
    return pins, width, height


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    pins, width, height = read_pins(args.def_path)

    # Group the bits of each bus on one edge and layer
    groups = OrderedDict()
    for name, layer, x, y in pins:
        edge = edge_of(x, y, width, height)
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        along = x if edge in ("north", "south") else y
        groups.setdefault((base, edge, layer), []).append((bit, along))

    # Split codeword buses and triggers by port
    rows = []
    for (base, edge, layer), bits in groups.items():
        parts = {}
        for bit, along in bits:
            key = {"cw_codeword": bit // 8 if bit is not None else 0, "cw_trigger": bit}.get(base, 0)
            parts.setdefault(key, []).append((bit, along))
        for members in parts.values():
            numbers = sorted(bit for bit, _ in members if bit is not None)
            label = f"``{base}[{numbers[-1]}:{numbers[0]}]``" if len(numbers) > 1 else (
                f"``{base}[{numbers[0]}]``" if numbers else f"``{base}``")
            places = sorted(along for _, along in members)
            axis = "x" if edge in ("north", "south") else "y"
            place = f"{axis} {places[0]:.2f}" if len(places) == 1 else f"{axis} {places[0]:.2f} to {places[-1]:.2f}"
            rows.append((EDGE_ORDER.index(edge), places[0], label, edge, layer, place))

    # Print the table, edge by edge and along each edge
    rows.sort(key=lambda row: (row[0], row[1]))
    widths = [max(len("Pins"), *(len(row[2]) for row in rows)), 5, 6, max(len("Place"), *(len(row[5]) for row in rows))]
    border = " ".join("=" * width for width in widths)
    print(border)
    print(" ".join(text.ljust(width) for text, width in zip(("Pins", "Edge", "Layer", "Place"), widths)).rstrip())
    print(border)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row[2:], widths)).rstrip())
    print(border)
    print(f"pin table: {len(pins)} signal pins in {len(rows)} rows", file=sys.stderr)


if __name__ == "__main__":
    main()
