# ==============================================================================
# compare_masks.py
# Changed masks between a base and an ECO layout
# ==============================================================================
import argparse
import os
import re
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

import checklib
from checklib import CannotRun

parser = argparse.ArgumentParser(prog="compare_masks")
parser.add_argument("base", help="GDS of the base layout")
parser.add_argument("eco", help="GDS of the layout after the metal-only ECO")
parser.add_argument("top", help="top cell of both")
parser.add_argument("--held", nargs="+", action="extend", default=[],
                    help="layers that must not change: Metal5 (every datatype), Metal5.pin or 67/0")
parser.add_argument("--report", required=True)
parser.add_argument("--layer-properties", default="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp",
                    help="the kit's KLayout layer properties, which name every GDS layer")
arguments = parser.parse_args()

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
ROUTING_CLASSES = {"drawing": None, "pin": "pin", "text": "text", "label": "text", "filler": "fill"}
MASK_CLASSES = ("metal", "via", "fill", "front-end")
SHOWN = 5
HEADER = ("layer", "gds", "class", "held", "changed", "shapes base/eco only", "xor_um2")


# ------------------------------------------------------------------------------
# Layer names and classes
# ------------------------------------------------------------------------------
def read_layer_names(path):
    """{(layer, datatype): name} in the order of the kit's layer properties."""
    checklib.require_file(path, "layer properties")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"{path} cannot be parsed ({error})")
    names = {}
    for entry in root.iter("properties"):
        found = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if found and name:
            names.setdefault((int(found.group(1)), int(found.group(2))), name)
    if not names:
        raise CannotRun(f"{path} names no layer")
    return names


def layer_class(name):
    # Only the routing layers of Metal1 to TopMetal2 may change in a metal-only ECO
    base, _, purpose = name.partition(".")
    if base in METALS + VIAS and purpose in ROUTING_CLASSES:
        return ROUTING_CLASSES[purpose] or ("metal" if base in METALS else "via")
    return "front-end"


def listed(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def read_layout(path, what):
    checklib.require_file(path, what)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{what} {path} cannot be read ({error})")
    return layout


# ------------------------------------------------------------------------------
# Hierarchical difference
# ------------------------------------------------------------------------------
class Difference:
    """Cells that differ below the top, and the top's own shapes and
    instances found in one layout only."""

    def __init__(self, base, eco, top):
        self.base, self.eco, self.top = base, eco, top
        self.base_only_cells, self.eco_only_cells, self.changed_cells = set(), set(), set()
        self.shapes = {"base": {}, "eco": {}}
        self.instances = {"base": [], "eco": []}
        self.cell = None
        self.layer = None

    def run(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_cell_in_a_only(lambda cell: self.base_only_cells.add(cell.name))
        diff.on_cell_in_b_only(lambda cell: self.eco_only_cells.add(cell.name))
        diff.on_bbox_differs(lambda box_a, box_b: self.note_cell())
        diff.on_instance_in_a_only(lambda instance, property_id: self.note_instance("base", instance))
        diff.on_instance_in_b_only(lambda instance, property_id: self.note_instance("eco", instance))
        for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_a_only")(lambda shape, property_id: self.note_shape("base", shape))
            getattr(diff, f"on_{kind}_in_b_only")(lambda shape, property_id: self.note_shape("eco", shape))
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoProperties
                 | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
        return diff.compare(self.base.cell(self.top), self.eco.cell(self.top), flags)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def note_cell(self):
        if self.cell != self.top:
            self.changed_cells.add(self.cell)

    # The arguments of a callback live only as long as the call, so they are copied
    def note_instance(self, side, instance):
        if self.cell == self.top:
            self.instances[side].append(instance.dup())
        else:
            self.changed_cells.add(self.cell)

    def note_shape(self, side, shape):
        if self.cell == self.top:
            self.shapes[side].setdefault(self.layer, []).append(shape.dup())
        else:
            self.changed_cells.add(self.cell)


def is_via_cell(layout, name, names):
    """A leaf cell whose every shape sits on a routing layer, as the router's
    via cells are."""
    cell = layout.cell(name)
    if cell is None or cell.child_cells() > 0:
        return False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.shapes(index).is_empty() \
                and layer_class(names.get((info.layer, info.datatype), "")) == "front-end":
            return False
    return True


def collect(layout, top, difference, side, changed_vias):
    """A new cell holding the top's shapes and instances found in this
    layout only, and every top placement of a via cell that changed."""
    cell = layout.create_cell(f"compare_masks_{side}_only")
    for (number, datatype), shapes in difference.shapes[side].items():
        target = cell.shapes(layout.layer(number, datatype))
        for shape in shapes:
            target.insert(shape)
    for instance in difference.instances[side]:
        cell.insert(instance)
    changed = {layout.cell(name).cell_index() for name in changed_vias}
    for instance in layout.cell(top).each_inst():
        if instance.cell_index in changed:
            cell.insert(instance.cell_inst)
    return cell


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main(report):
    start = time.time()
    failures = []

    def miss(name, message):
        failures.append(f"{name}: {message}")
        report.fail(name, message)

    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    names = read_layer_names(checklib.expand(arguments.layer_properties))
    base = read_layout(arguments.base, "base GDS")
    eco = read_layout(arguments.eco, "ECO GDS")
    for layout, what in ((base, "base GDS"), (eco, "ECO GDS")):
        if layout.cell(arguments.top) is None:
            raise CannotRun(f"{what} has no cell {arguments.top}")
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise CannotRun(f"the database units differ ({base.dbu} and {eco.dbu} um)")
    report.figure("base", arguments.base)
    report.figure("eco", arguments.eco)
    report.figure("top", arguments.top)
    report.figure("layer_properties", checklib.expand(arguments.layer_properties))

    # Held layers by base name, full name or number
    held = set()
    for word in arguments.held:
        found = re.fullmatch(r"(\d+)/(\d+)", word)
        if found:
            matched = {(int(found.group(1)), int(found.group(2)))}
        else:
            matched = {key for key, name in names.items() if word in (name, name.partition(".")[0])}
        if not matched:
            raise CannotRun(f"held layer {word} is not in the kit's layer properties")
        held |= matched
    report.figure("held", " ".join(arguments.held) or "none")

    # Every layer of either file in both, so that the difference sees all of them
    keys = sorted({(info.layer, info.datatype) for layout in (base, eco)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    for key in keys:
        base.layer(*key)
        eco.layer(*key)
    order = {key: position for position, key in enumerate(names)}
    keys.sort(key=lambda key: (order.get(key, len(order)), key))

    # ------------------------------------------------------------------------------
    # Cells below the top
    # ------------------------------------------------------------------------------
    difference = Difference(base, eco, arguments.top)
    difference.run()
    below = {base.cell(index).name for index in base.cell(arguments.top).called_cells()}
    report.figure("cells_below_top", f"{len(below)} in the base, "
                  f"{len(eco.cell(arguments.top).called_cells())} in the ECO")
    via_cells = set()
    base_changes = {"added": set(), "removed": set(), "changed": set()}
    for kind, cells, layouts in (("removed", difference.base_only_cells, (base,)),
                                 ("added", difference.eco_only_cells, (eco,)),
                                 ("changed", difference.changed_cells, (base, eco))):
        for name in cells:
            if all(is_via_cell(layout, name, names) for layout in layouts):
                via_cells.add(name)
            else:
                base_changes[kind].add(name)

    # A via cell that a cell below the top also places would change that cell's masks unseen
    for layout in (base, eco):
        for name in sorted(via_cells):
            cell = layout.cell(name)
            if cell is None:
                continue
            users = {layout.cell(index).name for index in cell.each_parent_cell()} - {arguments.top}
            if users:
                base_changes["changed"].add(f"{name} (placed in {listed(users)})")
                via_cells.discard(name)

    for kind, cells in base_changes.items():
        report.figure(f"cells_{kind}_below_top", len(cells))
        if cells:
            miss("hierarchy", f"{len(cells)} cells below {arguments.top} {kind} in the ECO: {listed(cells)}")
    report.figure("via_cells_differing", f"{len(via_cells)}" + (f": {listed(via_cells)}" if via_cells else ""))
    report.figure("top_instances_base_only", len(difference.instances["base"]))
    report.figure("top_instances_eco_only", len(difference.instances["eco"]))

    # ------------------------------------------------------------------------------
    # Layers: the XOR where the two tops differ
    # ------------------------------------------------------------------------------
    # Placements of an added or removed via cell are already among the top's differing instances
    changed_vias = via_cells & difference.changed_cells
    base_cell = collect(base, arguments.top, difference, "base", changed_vias)
    eco_cell = collect(eco, arguments.top, difference, "eco", changed_vias)
    rows, changed_masks = [], []
    area_unit = base.dbu ** 2
    for key in keys:
        name = names.get(key, "unnamed")
        kind = layer_class(name)
        is_held = key in held
        base_index, eco_index = base.layer(*key), eco.layer(*key)
        # Counted after flattening, since an iterator-backed region counts some placements twice
        base_only = db.Region(base_cell.begin_shapes_rec(base_index)).flatten()
        eco_only = db.Region(eco_cell.begin_shapes_rec(eco_index)).flatten()
        texts = db.Texts(base_cell.begin_shapes_rec(base_index)).count() \
            + db.Texts(eco_cell.begin_shapes_rec(eco_index)).count()
        candidates = base_only + eco_only
        xor_area = 0
        if not candidates.is_empty():
            window = candidates.extents().merged()
            flat_base = db.Region(db.RecursiveShapeIterator(base, base.cell(arguments.top), base_index, window, False))
            flat_eco = db.Region(db.RecursiveShapeIterator(eco, eco.cell(arguments.top), eco_index, window, False))
            xor_area = ((flat_base ^ flat_eco) & candidates).area()
        changed = xor_area > 0 or texts > 0
        shapes = f"{base_only.count()}/{eco_only.count()}" + (f", {texts} texts" if texts else "")
        rows.append((name, f"{key[0]}/{key[1]}", kind, "yes" if is_held else "no", "yes" if changed else "no",
                     shapes, f"{xor_area * area_unit:.4f}"))
        detail = f"xor {xor_area * area_unit:.4f} um2, shapes base/eco only {shapes}"
        report.figure(f"layer {name} {key[0]}/{key[1]}", ("changed, " if changed else "unchanged, ") + detail)
        if not changed:
            continue
        mask = name.partition(".")[0] if name != "unnamed" else f"{key[0]}/{key[1]}"
        if kind in MASK_CLASSES and mask not in changed_masks:
            changed_masks.append(mask)
        if kind == "front-end":
            miss("front_end", f"{name} {key[0]}/{key[1]} changed ({detail})")
        if is_held:
            miss("held", f"{name} {key[0]}/{key[1]} changed ({detail})")

    # ------------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------------
    changed_line = "changed masks: " + (" ".join(changed_masks) or "none")
    report.figure("run_time_s", time.time() - start, 1)
    widths = [max(len(row[column]) for row in rows + [HEADER]) for column in range(len(HEADER))]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write(f"Mask comparison of {arguments.top}\n\n")
        handle.write(f"base    {arguments.base}\neco     {arguments.eco}\n")
        handle.write(f"held    {' '.join(arguments.held) or 'none'}\n")
        handle.write(f"names   {checklib.expand(arguments.layer_properties)}\n\n")
        for row in [HEADER] + rows:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        handle.write(f"\ncells below the top: {len(below)}; added {len(base_changes['added'])}, "
                     f"removed {len(base_changes['removed'])}, changed {len(base_changes['changed'])}; "
                     f"via cells differing {len(via_cells)}\n")
        handle.write(f"top instances in one file only: base {len(difference.instances['base'])}, "
                     f"eco {len(difference.instances['eco'])}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        handle.write(f"verdict: {'FAIL' if failures else 'PASS'}\n")
        handle.write(changed_line + "\n")
    report.figure("report", arguments.report)
    print(changed_line, flush=True)


checklib.run("compare_masks", main)
