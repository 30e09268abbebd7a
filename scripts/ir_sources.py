#!/usr/bin/env python3
"""Feed points of the static IR drop analysis"""

import argparse
import re
import sys


def read_straps(def_path, layer):
    """Return {net: [(x, y0, y1)]} of the vertical straps on the layer, in um."""
    units = None
    straps = {}
    net = None
    in_special = False
    with open(def_path) as file:
        for line in file:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                if x0 == x1:
                    straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    if units is None or not straps:
        sys.exit(f"ir_sources: FAIL no units or no {layer} straps in {def_path}")
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--bottom", type=float, required=True, help="lowest strap end that counts as the south edge, um")
    parser.add_argument("--top", type=float, required=True, help="highest strap end that counts as the north edge, um")
    parser.add_argument("--inset", type=float, default=2.5, help="distance of a feed point from the strap's end, um")
    args = parser.parse_args()

    # Feed each strap at its ends on the block's north and south edges
    straps = read_straps(args.def_path, args.layer)
    print("[power]")
    for net in sorted(straps):
        points = []
        for x, y0, y1 in sorted(straps[net]):
            if y0 <= args.bottom:
                points.append((x, y0 + args.inset))
            if y1 >= args.top:
                points.append((x, y1 - args.inset))
        if not points:
            sys.exit(f"ir_sources: FAIL no strap of {net} reaches an edge")
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'    ["{args.layer}", {x:.2f}, {y:.2f}],')
        print("]")
        print(f"ir_sources: {net} {len(straps[net])} straps, {len(points)} feed points", file=sys.stderr)


if __name__ == "__main__":
    main()
