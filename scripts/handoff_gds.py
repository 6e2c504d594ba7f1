import re
import sys

import klayout.db as db


def fail(reason):
    print(f"handoff gds: FAIL ({reason})")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: handoff_gds.py GDS LEF")
gds_file, lef_file = sys.argv[1:]

# abstract
try:
    lef = open(lef_file).read()
except OSError as error:
    fail(f"cannot read {lef_file}: {error}")
macro = re.search(r"^MACRO\s+(\S+)", lef, re.M)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
if not macro or not size:
    fail(f"{lef_file} has no MACRO or SIZE")
name = macro.group(1)
width, height = float(size.group(1)), float(size.group(2))
pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
print(f"lef {lef_file}: macro {name}, SIZE {width:g} BY {height:g} um, {len(pins)} pins")

# layout
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
top = tops[0]
box = top.dbbox()
print(f"gds {gds_file}: top cell {top.name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
      f"database unit {layout.dbu:g} um, bounding box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}), "
      f"{box.width():g} x {box.height():g} um")

failures = []
if top.name != name:
    failures.append(f"top cell {top.name} is not the LEF's macro {name}")
if abs(box.width() - width) > layout.dbu or abs(box.height() - height) > layout.dbu:
    failures.append(f"bounding box {box.width():g} x {box.height():g} um against SIZE {width:g} BY {height:g}")
if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu:
    failures.append(f"bounding box starts at ({box.left:g}, {box.bottom:g}), the LEF's origin is (0, 0)")

# every pin of the abstract is labelled in the top cell
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text_string)
unlabelled = sorted(pins - labels)
print(f"labels: {len(labels)} texts in the top cell, {len(pins) - len(unlabelled)} of {len(pins)} LEF pins among them")
if unlabelled:
    failures.append(f"{len(unlabelled)} LEF pins without a label, such as {' '.join(unlabelled[:5])}")

for failure in failures:
    print(f"  {failure}")
if failures:
    fail(f"{len(failures)} findings")
print("handoff gds: PASS")
