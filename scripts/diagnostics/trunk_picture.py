# ==============================================================================
# trunk_picture.py
# Picture of clock trunks with their wire below Metal4
# ==============================================================================

# Draws the outline, the macros, the Metal4 and Metal5 wire of every clock
# net (blue) and the trunk wire below Metal4 that trunk_detours.tcl lists
# (red, widened to stay visible) into a PNG.
import argparse
import csv
import sys

import numpy
import odb

from png import write_png

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--detours", required=True)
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


def fill(x1, y1, x2, y2, colour, grow=0):
    left = max(0, int((x1 - die.xMin()) * scale) - grow)
    right = min(args.width, int((x2 - die.xMin()) * scale) + 1 + grow)
    bottom = max(0, int((y1 - die.yMin()) * scale) - grow)
    top = min(height, int((y2 - die.yMin()) * scale) + 1 + grow)
    image[height - top:height - bottom, left:right] = colour


# Macros
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (215, 215, 215))

# Clock wire
with open(args.detours) as table:
    rows = list(csv.DictReader(table))
detour_nets = {row["net"] for row in rows}
trunk_names = set(detour_nets)
for net in block.getNets():
    if net.getSigType() == "CLOCK" and net.getWire() is not None:
        trunk_names.add(net.getName())

low = []
for name in sorted(trunk_names):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"trunk_picture: net {name} has no wire")
    path_iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_iterator.begin(net.getWire())
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer in ("Metal4", "Metal5"):
                fill(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), (60, 90, 200))
for row in rows:
    low.append([float(row[key]) * block.getDbUnitsPerMicron() for key in ("x1_um", "y1_um", "x2_um", "y2_um")])
for x1, y1, x2, y2 in low:
    fill(x1, y1, x2, y2, (220, 30, 30), grow=3)

# Outline
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

write_png(args.png, image)
print(f"trunk_picture: {len(trunk_names)} clock nets, {len(low)} segments below Metal4, {args.png}")
