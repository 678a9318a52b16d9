import sys

import odb
from openroad import Design, Tech

from png_image import write_png

# INPUTS
database_path = sys.argv[1]
image_path = sys.argv[2]
scale = 4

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


def fill(box, color, step=1):
    x_low = box.xMin() * scale // dbu
    x_high = max(box.xMax() * scale // dbu, x_low + 1)
    y_low = box.yMin() * scale // dbu
    y_high = max(box.yMax() * scale // dbu, y_low + 1)
    for y in range(max(y_low, 0), min(y_high, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x_low, 0), min(x_high, width)):
            if (x + y) % step == 0:
                row[3 * x:3 * x + 3] = bytes(color)


# SHAPES
# Core in light grey, cells by kind, macros in blue, keep-out strips hatched, M7 supply pins in
# orange and signal pins in red.
fill(block.getCoreArea(), (238, 238, 238))
for blockage in block.getBlockages():
    fill(blockage.getBBox(), (230, 160, 60), 3)
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    name = master.getName()
    if master.isBlock():
        fill(box, (40, 80, 190))
    elif name.startswith("TAPCELL"):
        continue
    elif name.startswith("SDF") or name.startswith("DFF"):
        fill(box, (20, 130, 60))
    elif name.startswith("BUF") or name.startswith("INV"):
        fill(box, (150, 150, 150))
    else:
        fill(box, (90, 90, 90))
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
                fill(box, (240, 120, 30), 2)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            fill(box, (210, 20, 20))

# PNG
write_png(image_path, pixels)
