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

import odb

from picture import Picture

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--detours", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

picture = Picture(args.db, args.width)
block = picture.block
fill = picture.fill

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

picture.save(args.png)
print(f"trunk_picture: {len(trunk_names)} clock nets, {len(low)} segments below Metal4, {args.png}")
