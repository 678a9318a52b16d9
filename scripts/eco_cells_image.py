import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from png_image import write_png

# INPUTS
# The ECO's database, the functional stage's cell list and the picture to write. Cells that the
# list names as added are drawn over the standing ones.
database_path = sys.argv[1]
cells_path = sys.argv[2]
image_path = sys.argv[3]
scale = 4
corridor_half_width = 15.0

added = set()
with open(cells_path) as cells:
    for line in cells:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "added":
            added.add(fields[1])

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() * scale // dbu + 1
height = die.dy() * scale // dbu + 1

# CANVAS
white = (255, 255, 255)
pixels = [bytearray(white * width) for _ in range(height)]


def fill(x_low, y_low, x_high, y_high, color, step=1):
    x_low = x_low * scale // dbu
    x_high = max(x_high * scale // dbu, x_low + 1)
    y_low = y_low * scale // dbu
    y_high = max(y_high * scale // dbu, y_low + 1)
    for y in range(max(y_low, 0), min(y_high, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x_low, 0), min(x_high, width)):
            if (x + y) % step == 0:
                row[3 * x:3 * x + 3] = bytes(color)


def fill_box(box, color, step=1, grow=0):
    fill(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow, color, step)


# SHAPES
# Standing cells in light grey, macros in blue, the corridor hatched in yellow, added logic in red
# and added flops in black, each drawn half a micron larger so that single cells show.
core = block.getCoreArea()
fill_box(core, (245, 245, 245))
centre = (die.xMin() + die.xMax()) // 2
half = round(corridor_half_width * dbu)
fill(centre - half, die.yMin(), centre + half, die.yMax(), (235, 215, 90), 3)

new_cells = []
found = 0
for instance in block.getInsts():
    master = instance.getMaster()
    name = master.getName()
    if instance.getName() in added:
        new_cells.append(instance)
        found += 1
    elif master.isBlock():
        fill_box(instance.getBBox(), (40, 80, 190))
    elif not (name.startswith("TAPCELL") or name.startswith("FILLER") or "DECAP" in name):
        fill_box(instance.getBBox(), (200, 200, 200))

if found != len(added):
    sys.exit(f"{len(added) - found} added cells of {cells_path} are not in {database_path}")

grow = dbu // 2
for instance in new_cells:
    name = instance.getMaster().getName()
    color = (0, 0, 0) if name.startswith("SDF") else (220, 20, 20)
    fill_box(instance.getBBox(), color, 1, grow)

# PNG
write_png(image_path, pixels)
print(f"{found} added cells drawn in {image_path}")
