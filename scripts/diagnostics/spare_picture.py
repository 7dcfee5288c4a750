# ==============================================================================
# spare_picture.py
# Picture of the spare groups among a level's cells
# ==============================================================================

# Draws the outline, the macros (light grey), the rows (pale), the logic
# cells (grey) and the spare cells (red, widened to stay visible) into a PNG.
import argparse

from picture import Picture

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

picture = Picture(args.db, args.width)
block = picture.block
fill = picture.fill_box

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

picture.save(args.png)
print(f"spare_picture: {len(spares)} spare cells, {args.png}")
