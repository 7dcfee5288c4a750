# ==============================================================================
# eco_picture.py
# Picture of a metal-only change's spares and rerouted nets
# ==============================================================================

# Draws the macros (light grey), the logic cells (grey), the free spares
# (pale red), the used spares (red, widened to stay visible) and the wires of
# the rerouted nets (blue) into a PNG, over the die or a window of it.
import argparse
import sys

import odb

from picture import Picture

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--used", required=True, help="used-spare list of the change")
parser.add_argument("--report", required=True, help="the change's report, with its rerouted nets")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                    help="part of the die to draw, in um")
args = parser.parse_args()


def stop(message):
    print(f"eco_picture: {message}")
    sys.exit(1)


with open(args.used) as handle:
    lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
if not lines or lines[0] != ["instance", "function"] or len(lines) < 2:
    stop(f"{args.used} lists no used spare under the header instance, function")
used = {fields[0] for fields in lines[1:]}

# Touched nets and the held nets freed beside them have new wires
nets = []
with open(args.report) as handle:
    listing = False
    for line in handle:
        if line.startswith(("nets touched", "nets freed beside them")):
            listing = True
        elif listing and line.startswith("  "):
            nets.append(line.strip())
        else:
            listing = False
if not nets:
    stop(f"{args.report} lists no rerouted net")

picture = Picture(args.db, args.width, args.window)
block = picture.block
fill = picture.fill_box

spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), (200, 200, 200))
    elif inst.getName().startswith("spare_"):
        spares.append(inst)
    elif not master.isFiller() and inst.isPlaced():
        fill(inst.getBBox(), (150, 150, 150))
for inst in spares:
    if inst.getName() not in used:
        fill(inst.getBBox(), (240, 170, 170), grow=1)

# Wires, segment by segment between the points of each path
drawn = 0
for name in nets:
    net = block.findNet(name)
    if net is None:
        stop(f"no net {name} in {args.db}")
    wire = net.getWire()
    if wire is None:
        stop(f"net {name} has no wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            previous = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None:
                picture.fill(min(previous[0], point[0]), min(previous[1], point[1]),
                             max(previous[0], point[0]), max(previous[1], point[1]), (30, 60, 220), grow=1)
                drawn += 1
            previous = point

for inst in spares:
    if inst.getName() in used:
        fill(inst.getBBox(), (220, 20, 20), grow=3)

picture.save(args.png)
print(f"eco_picture: {len(used)} used spares, {len(nets)} nets, {drawn} wire segments, {args.png}")
