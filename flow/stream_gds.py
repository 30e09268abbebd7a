# GDS merge of qiu

import os
import re
import subprocess
import sys

import pya

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {platform_dir sram_dir tech_lef cell_lef macro_names} { puts "$name\t[set $name]" }
"""

# Cells that the SRAM layouts hold empty on purpose
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def fail(message):
    print(f"stream: FAIL {message}", flush=True)
    sys.exit(1)


# Read the settings
result = subprocess.run(["tclsh", "/dev/stdin", settings], input=SETTINGS_DUMP, capture_output=True, text=True)
if result.returncode:
    fail(f"cannot read {settings}: {result.stderr.strip()}")
values = dict(line.split("\t", 1) for line in result.stdout.splitlines())
platform_dir = values["platform_dir"]


def macro_file(name, kind):
    own = os.path.join(platform_dir, kind, f"{name}.{kind}")
    return own if os.path.exists(own) else os.path.join(values["sram_dir"], kind, f"{name}.{kind}")


macros = values["macro_names"].split()
lef_files = [values["tech_lef"], values["cell_lef"]] + [macro_file(name, "lef") for name in macros]
gds_files = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")] + [macro_file(name, "gds") for name in macros]
for path in lef_files + gds_files + [input_def]:
    if not os.path.exists(path):
        fail(f"missing {path}")

# Read the routed design with empty cells
# The cells come in as empty cells, which the kit's layouts fill below. The
# LEF paths are given whole, because the technology file counts them from
# the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
print(f"stream: reading {input_def}", flush=True)
layout.read(input_def, options)
top = layout.top_cell()

# Fill the cells from the kit's layouts
for path in gds_files:
    print(f"stream: reading {path}", flush=True)
    layout.read(path)

# Check that every placed cell has a layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and not ALLOWED_EMPTY.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Drop library cells that nothing places
for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
    layout.delete_cell_rec(index)

# Write the merged layout
layout.write(output_gds)
print(f"stream: wrote {output_gds} with top cell {top.name} and {len(top.called_cells())} cells below it", flush=True)
