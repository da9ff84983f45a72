import sys

import klayout.db as db

# Released routing of the start's GDS on M1 to M4: the top cell's own
# shapes and the router's vias, without the standard cells, the macros and
# the grid's via arrays. Each line is a layer and a box in DEF units (nm).
# The router's patches are in the GDS and not in the database's wire
# paths, so the GDS is read.
gds_file, out_file = sys.argv[1:3]
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
scale = layout.dbu * 1000
layers = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0), "M4": (40, 0)}
count = 0
with open(out_file, "w") as handle:
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            sys.exit(f"layer {name} ({number}/{datatype}) is not in {gds_file}")
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(top.name)
        for via in ("VIA_VIA12", "VIA_VIA23", "VIA_VIA34"):
            shapes.select_cells(via)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            print(name, round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale), file=handle)
            count += 1
            shapes.next()
if count == 0:
    sys.exit(f"no routing found in {gds_file}")
print(f"released routing shapes: {count}")
