# $PYTHON_EXE scripts/keepout_gds.py GDS KEEPOUT_FILE
# The keep-out stays empty on every layer: no shape of any layer, in any cell of the layout,
# may overlap the keep-out's inside (a shape that only touches its edge is allowed). The
# keep-out is the line 'keepout X1 Y1 X2 Y2' (um) of the file that flow/keepout_box.tcl writes.
# The kit's two boundary markers, prBoundary.boundary (189/4, the die's outline) and
# EdgeSeal.boundary (39/4, the seal ring's outline), cover the whole die and are not counted.
import os
import sys

import klayout.db as db


def finish(reason=None):
    if reason:
        print(f"keep-out: FAIL ({reason})")
    else:
        print("keep-out: PASS")
    sys.stdout.flush()
    os._exit(1 if reason else 0)


if len(sys.argv) != 3:
    finish("usage: keepout_gds.py GDS KEEPOUT_FILE")
gds_path, keepout_path = sys.argv[1], sys.argv[2]
for path in (gds_path, keepout_path):
    if not os.path.isfile(path):
        finish(f"cannot read {path}")
box_um = None
with open(keepout_path) as text:
    for line in text:
        fields = line.split()
        if len(fields) == 5 and fields[0] == "keepout":
            box_um = [float(value) for value in fields[1:]]
if box_um is None:
    finish(f"no keepout line in {keepout_path}")

layout = db.Layout()
layout.read(gds_path)
if len(layout.top_cells()) != 1:
    finish(f"{len(layout.top_cells())} top cells in {gds_path}")
top = layout.top_cell()
x1, y1, x2, y2 = (round(value / layout.dbu) for value in box_um)
keepout = db.Box(x1, y1, x2, y2)
inside = db.Region(keepout)
BOUNDARY_MARKERS = {(189, 4), (39, 4)}
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in BOUNDARY_MARKERS:
        continue
    shapes = db.Region(top.begin_shapes_rec_overlapping(index, keepout))
    overlap = shapes & inside
    if overlap.is_empty():
        continue
    count = overlap.count()
    found += count
    extent = overlap.bbox()
    print(f"  layer {info.layer}/{info.datatype}: {count} shapes inside, within "
          f"({extent.left * layout.dbu:.3f}, {extent.bottom * layout.dbu:.3f}) - "
          f"({extent.right * layout.dbu:.3f}, {extent.top * layout.dbu:.3f}) um")
print(f"keep-out ({box_um[0]:.3f}, {box_um[1]:.3f}) - ({box_um[2]:.3f}, {box_um[3]:.3f}) um, "
      f"{len(layout.layer_indexes())} layers read")
finish(f"{found} shapes inside the keep-out" if found else None)
