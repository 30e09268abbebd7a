# Layers that differ between two GDS files
# Run as: klayout -zz -r scripts/gds_layer_diff.py -rd start_gds=A.gds -rd final_gds=B.gds
# Each layer of either file is flattened and compared by XOR. A layer prints
# as "same" or with the area that differs.

import sys

import klayout.db as kdb

start = kdb.Layout()
start.read(start_gds)
final = kdb.Layout()
final.read(final_gds)
if start.dbu != final.dbu:
    sys.exit(f"layer diff: FAIL the files have database units {start.dbu} and {final.dbu}")

# Pair the layers of both files
layers = {}
for layout, side in ((start, 0), (final, 1)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

# Compare each layer flat
start_top = start.top_cell()
final_top = final.top_cell()
differ = 0
for (layer, datatype), (start_index, final_index) in sorted(layers.items()):
    start_region = kdb.Region(start_top.begin_shapes_rec(start_index)) if start_index is not None else kdb.Region()
    final_region = kdb.Region(final_top.begin_shapes_rec(final_index)) if final_index is not None else kdb.Region()
    area = (start_region ^ final_region).area() * start.dbu * start.dbu
    state = "same" if area == 0 else f"differs, {area:.3f} um2"
    differ += area != 0
    print(f"layer diff: {layer}/{datatype} {state}", flush=True)
print(f"layer diff: {differ} of {len(layers)} layers differ between {start_gds} and {final_gds}")
