# $PYTHON_EXE scripts/drc_clip.py GDS X1 Y1 X2 Y2 RUN_DIR [THREADS]
# Cuts the box X1 Y1 X2 Y2 (um), with a halo of 10 um around it, out of the top cell of GDS,
# flattens the cut-out and runs the kit's DRC on it through the kit's run_drc.py: its main deck
# (ihp-sg13g2.drc) and its extra rules (sg13g2_maximal.drc). The density rules are left out,
# since their windows are wider than a cut-out. Markers inside the box count; those that reach
# into the halo are listed apart, since the cut makes shapes there narrower than drawn, and so are
# those that lie wholly inside one of the kit's SRAMs, I/O cells, corners, I/O fillers or bond
# pads, which sign-off takes as black boxes (their pins and the shapes around them count). Prints
# the markers of each rule and fails on any marker that counts, and on a run that writes no
# report, a report that cannot be read or a marker whose place cannot be read.
import glob
import re
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def finish(reason=None):
    print(f"drc_clip: {'FAIL (' + reason + ')' if reason else 'PASS'}")
    sys.stdout.flush()
    os._exit(1 if reason else 0)


if len(sys.argv) not in (7, 8):
    finish("usage: drc_clip.py GDS X1 Y1 X2 Y2 RUN_DIR [THREADS]")
gds_path = sys.argv[1]
try:
    x1, y1, x2, y2 = (float(value) for value in sys.argv[2:6])
except ValueError:
    finish("the box needs four numbers in um")
run_dir = os.path.abspath(sys.argv[6])
threads = sys.argv[7] if len(sys.argv) == 8 else "4"
if not os.path.isfile(gds_path):
    finish(f"cannot read {gds_path}")
if x2 <= x1 or y2 <= y1:
    finish("the box is empty")
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    finish("PDK_ROOT is not set")
run_drc = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
if not os.path.isfile(run_drc):
    finish(f"cannot find {run_drc}")

layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    finish(f"{gds_path} has {len(tops)} top cells")
HALO = 10.0
box = db.DBox(x1, y1, x2, y2)
KIT_CELLS = ('RM_IHPSG13', 'sg13g2_IOPad', 'sg13g2_Corner', 'sg13g2_Filler', 'bondpad')
kit_boxes = [instance.dbbox() for instance in tops[0].each_overlapping_inst(box.enlarged(HALO, HALO))
             if instance.cell.name.startswith(KIT_CELLS)]
clip_index = layout.clip(tops[0].cell_index(), box.enlarged(HALO, HALO).to_itype(layout.dbu))
clip = layout.cell(clip_index)
clip.name = f"{tops[0].name}_clip"
# flat, so that every marker is given in the top cell's coordinates
clip.flatten(-1, True)
os.makedirs(run_dir, exist_ok=True)
clip_path = os.path.join(run_dir, "clip.gds")
options = db.SaveLayoutOptions()
options.add_cell(clip_index)
layout.write(clip_path, options)
print(f"drc_clip: {clip.name} = {tops[0].name} inside ({x1}, {y1}) ({x2}, {y2}) um, {clip_path}")
sys.stdout.flush()

for old in glob.glob(os.path.join(run_dir, "*.lyrdb")):
    os.remove(old)
command = [sys.executable, run_drc, f"--path={clip_path}", f"--topcell={clip.name}",
           f"--run_dir={run_dir}", f"--mp={threads}", "--no_density"]
print("drc_clip: " + " ".join(command))
sys.stdout.flush()
with open(os.path.join(run_dir, "run_drc.log"), "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
reports = sorted(glob.glob(os.path.join(run_dir, "*.lyrdb")))
names = [os.path.basename(path) for path in reports]
print(f"drc_clip: run_drc.py exit {status}, reports: {' '.join(names) or 'none'}")
if not reports:
    finish("run_drc.py wrote no report")
for name in ("sg13g2_maximal", "activfiller", "metal1"):
    if not os.path.isfile(os.path.join(run_dir, f"clip_{clip.name}_{name}.log")):
        finish(f"no log of the kit's {name} rules")

NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?")
counted = {}
halo = {}
kit = {}
examples = {}
for path in reports:
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        finish(f"cannot read {path}: {error}")
    for item in root.iter("item"):
        category = item.findtext("category", "?").strip("'\"")
        cell = item.findtext("cell", "")
        if cell != clip.name:
            finish(f"a {category} marker in cell {cell}, not in the flat cut-out")
        text = item.findtext("values/value", "")
        numbers = [float(value) for value in NUMBER.findall(text.split(":", 1)[-1])]
        if not numbers or len(numbers) % 2:
            finish(f"cannot read the place of a {category} marker: {text!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        place = db.DBox(min(xs), min(ys), max(xs), max(ys))
        inside = box.contains(place.p1) and box.contains(place.p2)
        in_kit_cell = any(cell_box.contains(place.p1) and cell_box.contains(place.p2) for cell_box in kit_boxes)
        target = kit if in_kit_cell else counted if inside else halo
        target[category] = target.get(category, 0) + 1
        if inside:
            examples.setdefault(category, text)
for category, count in sorted(halo.items()):
    print(f"drc_clip: {category}: {count} in the halo, not counted")
for category, count in sorted(kit.items()):
    print(f"drc_clip: {category}: {count} inside the kit's SRAM or pad cells, not counted")
for category, count in sorted(counted.items()):
    print(f"drc_clip: {category}: {count}, first {examples[category]}")
total = sum(counted.values())
print(f"drc_clip: {total} markers inside the box")
finish(f"{total} markers" if total else None)
