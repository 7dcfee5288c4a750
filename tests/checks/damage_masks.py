# ==============================================================================
# damage_masks.py
# Copies of a GDS with one layout change each
# ==============================================================================
import os
import sys

import klayout.db as db

source, top_name, out_dir = sys.argv[1:4]
os.makedirs(out_dir, exist_ok=True)
SIDE = 1000


def load():
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{source} has no cell {top_name}")
    return layout, top


def free_box(layout, top, layers):
    """A square in the north-east of the outline (the notch on the top)
    that no shape on the given layers touches, so the change is visible."""
    box = top.bbox()
    x = box.left + int(box.width() * 0.85)
    y = box.bottom + int(box.height() * 0.85)
    square = db.Box(x, y, x + SIDE, y + SIDE)
    for layer in layers:
        found = db.RecursiveShapeIterator(layout, top, layout.layer(*layer), square.enlarged(SIDE, SIDE), False)
        if not found.at_end():
            raise RuntimeError(f"layer {layer} has shapes at {square}, no free place for the damage")
    return square


# ------------------------------------------------------------------------------
# Changes, one a copy
# ------------------------------------------------------------------------------
def metal5_in_top(layout, top):
    top.shapes(layout.layer(67, 0)).insert(free_box(layout, top, [(67, 0)]))


def metal2_in_top(layout, top):
    top.shapes(layout.layer(10, 0)).insert(free_box(layout, top, [(10, 0)]))


def activ_in_top(layout, top):
    top.shapes(layout.layer(1, 0)).insert(free_box(layout, top, [(1, 0)]))


def metal1_in_cell(layout, top):
    # A standard cell changes below the top, which is a base change
    cell = layout.cell("sg13g2_inv_1")
    if cell is None:
        raise RuntimeError(f"{source} has no sg13g2_inv_1")
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 160, 160))


def via_cell_added(layout, top):
    # A router via that the base never placed, new in the top alone
    square = free_box(layout, top, [(10, 0), (29, 0), (30, 0)])
    via = layout.create_cell("VIA_Via2_damage")
    via.shapes(layout.layer(10, 0)).insert(db.Box(-200, -200, 200, 200))
    via.shapes(layout.layer(29, 0)).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layout.layer(30, 0)).insert(db.Box(-200, -200, 200, 200))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(square.center())))


for damage in (metal5_in_top, metal2_in_top, activ_in_top, metal1_in_cell, via_cell_added):
    layout, top = load()
    damage(layout, top)
    path = os.path.join(out_dir, f"{damage.__name__}.gds")
    layout.write(path)
    print(f"wrote {path}")
