#!/usr/bin/env python3
# ==============================================================================
# fill_overlap.py : Top fill against the partitions' fill and metal
# ==============================================================================
# Usage: fill_overlap.py TOP_GDS [--damage]
# Sign-off's DRC of the top checks a signed-off partition as a black box, so
# the overlap of the top's metal fill with a partition's own fill or metal
# inside its outline is measured here, on the merged GDS. --damage adds one
# top fill shape over a partition's Metal3 fill, to show the check failing.
import sys

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
FILL, DRAWN = 22, 0

if len(sys.argv) < 2 or sys.argv[1].startswith("-"):
    sys.exit("usage: fill_overlap.py TOP_GDS [--damage]")
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
parts = [inst for inst in top.each_inst() if inst.cell.name == "rxbf_part"]
if len(parts) != 4:
    print(f"FAIL fill overlap: {len(parts)} rxbf_part instances in {top.name}, expected 4")
    sys.exit(1)



def shapes(layer, datatype, inside):
    """The shapes of one layer in the partitions (inside) or in the rest of the top."""
    index = layout.layer(layer, datatype)
    found = db.Region()
    if inside:
        for inst in parts:
            found.insert(db.Region(inst.cell.begin_shapes_rec(index)).transformed(inst.cplx_trans))
    else:
        rest = top.begin_shapes_rec(index)
        rest.unselect_cells([parts[0].cell.cell_index()])
        found.insert(db.Region(rest))
    return found.merged()


if "--damage" in sys.argv[2:]:
    own = shapes(METALS["Metal3"], FILL, True)
    if own.is_empty():
        sys.exit("fill_overlap.py: no partition Metal3 fill to damage")
    top.shapes(layout.layer(METALS["Metal3"], FILL)).insert(next(iter(own.each())))
    print("fill_overlap: damaged, one top Metal3 fill shape over a partition's fill")

outlines = db.Region([inst.bbox() for inst in parts])
failed = 0
for name, layer in METALS.items():
    top_fill = shapes(layer, FILL, False) & outlines
    over_fill = top_fill & shapes(layer, FILL, True)
    over_metal = top_fill & shapes(layer, DRAWN, True)
    status = "PASS" if over_fill.is_empty() and over_metal.is_empty() else "FAIL"
    failed += status == "FAIL"
    print(f"{status} {name}: {top_fill.count()} top fill shapes over the partitions, "
          f"{over_fill.count()} overlaps with partition fill, {over_metal.count()} with partition metal")
print(f"fill_overlap: {'all passed' if not failed else f'{failed} FAILED'}")
sys.exit(1 if failed else 0)
