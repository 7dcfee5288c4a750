# ==============================================================================
# spare_picture.py
# Picture of the spare groups among a level's cells
# ==============================================================================

# Draws the outline, the macros (light grey), the rows (pale), the logic
# cells (grey) and the spare cells (red, widened to stay visible) into a PNG.
import argparse

import numpy
import odb

from png import write_png

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)


def fill(box, colour, grow=0):
    left = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    right = min(args.width, int((box.xMax() - die.xMin()) * scale) + 1 + grow)
    bottom = max(0, int((box.yMin() - die.yMin()) * scale) - grow)
    top = min(height, int((box.yMax() - die.yMin()) * scale) + 1 + grow)
    image[height - top:height - bottom, left:right] = colour


for row in block.getRows():
    fill(row.getBBox(), (235, 240, 225))
spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), (200, 200, 200))
    elif inst.getName().startswith("spare_"):
        spares.append(inst)
    elif not master.isFiller() and inst.isPlaced():
        fill(inst.getBBox(), (120, 120, 120))
if not spares:
    raise SystemExit(f"spare_picture: no spare cell in {args.db}")
for inst in spares:
    fill(inst.getBBox(), (220, 30, 30), grow=2)

image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

write_png(args.png, image)
print(f"spare_picture: {len(spares)} spare cells, {args.png}")
