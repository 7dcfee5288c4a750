# ==============================================================================
# spare_picture.py
# Picture of the spare groups among a level's cells
# ==============================================================================

# Draws the outline, the macros (light grey), the rows (pale), the logic
# cells (grey) and the spare cells (red, widened to stay visible) into a PNG.
import argparse
import struct
import zlib

import numpy
import odb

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

raw = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"spare_picture: {len(spares)} spare cells, {args.png}")
