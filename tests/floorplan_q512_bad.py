# Bad floorplan of the 512-entry derivative
# Run as: python3 tests/floorplan_q512_bad.py --floorplan build/flow_q512/floorplan.def
# Writes tests/cases/floorplan_q512_bad/placed.def from the derivative's
# floorplan DEF with the base's arrangement carried over: queues 5 and 6 in a
# fourth row of both columns, queue 7 east in the third, queue 3 unmirrored,
# codeword ports 1 and 2 swapped and the keep-out of the base's width.

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="the derivative's floorplan DEF")
parser.add_argument("--output", default="tests/cases/floorplan_q512_bad/placed.def")
args = parser.parse_args()
source = open(args.floorplan).read()

# Die and the lowest and highest rows
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", source).groups()
width, height = int(die[0]), int(die[1])
rows = re.findall(r"^ROW .*$", source, re.M)
heights = [int(row.split()[4]) for row in rows]
bottom = f"ROW ROW_0 CoreSite 20160 22680 N DO {(width - 2 * 20160) // 480} BY 1 STEP 480 0 ;"
top = rows[heights.index(max(heights))]

# Macros at the base's slots
macros = {}
for found in re.finditer(r"^\s+- (\S+) (RM_\S+) \+ (?:FIRM|FIXED) \( (\d+) (\d+) \) (\S+) ", source, re.M):
    macros[found.group(1)] = [found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)]
left = macros["g_queue\\[0\\].u_queue.u_ram.u_macro"][1]
right = macros["g_queue\\[1\\].u_queue.u_ram.u_macro"][1]
row_heights = sorted({macro[2] for name, macro in macros.items() if "g_queue" in name})
for index, (row, column) in enumerate([(0, 0), (0, 1), (1, 0), (1, 1), (3, 0), (3, 1), (2, 1)]):
    name = f"g_queue\\[{index}\\].u_queue.u_ram.u_macro"
    macros[name][1] = right if column else left
    macros[name][2] = row_heights[row]
macros["g_queue\\[2\\].u_queue.u_ram.u_macro"][3] = "N"
lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN qiu ;", "UNITS DISTANCE MICRONS 1000 ;",
         f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", bottom, top, f"COMPONENTS {len(macros)} ;"]
for name in sorted(macros):
    master, x, y, orient = macros[name]
    lines.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;")
lines.append("END COMPONENTS")


def port_of(name):
    found = re.match(r"cw_codeword\[(\d+)\]", name)
    if found:
        return int(found.group(1)) // 8
    found = re.match(r"cw_trigger\[(\d+)\]", name)
    return int(found.group(1)) if found else None


# Codeword and clock pins as placed, with ports 1 and 2 swapped
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", source, re.S | re.M).group(1)
pins = {}
for entry in (entry.strip() for entry in section.split(";") if entry.strip()):
    name = entry.split()[1]
    if re.match(r"cw_|clk$|rst_n$", name):
        pins[name] = " ".join(entry.split())
places = {name: re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", entry).groups() for name, entry in pins.items()}
shift = min(int(places[name][1]) for name in pins if port_of(name) == 1) - \
    min(int(places[name][1]) for name in pins if port_of(name) == 0)
entries = []
for name, entry in pins.items():
    port = port_of(name)
    if port in (0, 1):
        x, y = places[name]
        entry = entry.replace(f"+ PLACED ( {x} {y} )", f"+ PLACED ( {x} {int(y) + (shift if port == 0 else -shift)} )")
    entries.append("    " + re.sub(r" \+ (PORT|LAYER|PLACED|FIXED)", r"\n      + \1", entry) + " ;")
lines += [f"PINS {len(entries)} ;", *entries, "END PINS"]

# Keep-out of the base's width, 440.65 um
keepout = 440650
box = f"RECT ( {width - keepout} {height - keepout} ) ( {width} {height} ) ;"
blocks = [f"    - PLACEMENT {box}"] + [f"    - LAYER {layer} {box}" for layer in
                                       ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]]
lines += [f"BLOCKAGES {len(blocks)} ;", *blocks, "END BLOCKAGES", "END DESIGN"]
open(args.output, "w").write("\n".join(lines) + "\n")
print(f"floorplan_q512_bad: wrote {args.output}")
