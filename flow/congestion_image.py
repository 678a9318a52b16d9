import csv
import sys

from png_image import write_png

# INPUTS
# congestion_image.py MAP.csv IMAGE.png REPORT CORRIDOR_HALF_WIDTH_UM [LIMIT_PCT]
map_path, image_path, report_path = sys.argv[1:4]
corridor_half_width = float(sys.argv[4])
limit = float(sys.argv[5]) if len(sys.argv) > 5 else 100.0
scale = 4

cells = []
with open(map_path) as map_file:
    for row in csv.DictReader(map_file):
        cells.append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")))
if not cells:
    sys.exit(f"{map_path} holds no cells")

die_width = max(cell[2] for cell in cells)
die_height = max(cell[3] for cell in cells)
corridor_low = die_width / 2.0 - corridor_half_width
corridor_high = die_width / 2.0 + corridor_half_width

# USAGE
# A cell counts to the corridor when its centre lies inside it. Any cell of the corridor above the
# limit fails the check.
inside = [cell[4] for cell in cells if corridor_low <= (cell[0] + cell[2]) / 2.0 <= corridor_high]
outside = [cell[4] for cell in cells if not corridor_low <= (cell[0] + cell[2]) / 2.0 <= corridor_high]
with open(report_path, "w") as report:
    for label, values in (("corridor", inside), ("outside", outside)):
        if not values:
            sys.exit(f"no map cells {label} the corridor")
        over = sum(1 for value in values if value > limit)
        report.write(f"{label}: cells {len(values)}, mean usage {sum(values) / len(values):.1f}%, "
                     f"max {max(values):.1f}%, over {limit:.0f}% {over}\n")

# IMAGE
# Usage from white (0%) through yellow to red (100% and more). The corridor edges are blue.
width = int(die_width * scale) + 1
height = int(die_height * scale) + 1
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]
for x0, y0, x1, y1, value in cells:
    level = min(max(value, 0.0), 100.0) / 100.0
    color = (255, int(255 * (1.0 - level * 0.5)) if level < 0.5 else int(255 * 2 * (1.0 - level)),
             int(255 * (1.0 - level)))
    for y in range(int(y0 * scale), min(int(y1 * scale) + 1, height)):
        row = pixels[height - 1 - y]
        for x in range(int(x0 * scale), min(int(x1 * scale) + 1, width)):
            row[3 * x:3 * x + 3] = bytes(color)
for edge in (corridor_low, corridor_high):
    x = int(edge * scale)
    for row in pixels:
        row[3 * x:3 * x + 3] = bytes((30, 60, 220))

write_png(image_path, pixels)

corridor_over = sum(1 for value in inside if value > limit)
if corridor_over:
    sys.exit(f"{corridor_over} map cells of the corridor are above {limit:.0f}% usage")
