# deliberate fault for the keep-out check: a 1 um Metal1 square at the keep-out's centre, in a
# copy of the layout
import sys

import klayout.db as db

source, keepout_path, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(keepout_path) as text:
    box = next([float(value) for value in line.split()[1:]] for line in text if line.startswith("keepout "))
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
um = round(1 / layout.dbu)
x = round((box[0] + box[2]) / 2 * um)
y = round((box[1] + box[3]) / 2 * um)
top.shapes(layout.layer(8, 0)).insert(db.Box(x, y, x + um, y + um))
layout.write(target)
print(f"Planted a Metal1 square in the keep-out in {target}.")
