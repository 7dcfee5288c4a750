# ==============================================================================
# check_abstract_top.py
# Top abstract: obstructions, reserved tracks and supply pins
# ==============================================================================
import argparse
import os
import re

import odb

import checklib
from checklib import CannotRun
from wirelib import wire_patches

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser(prog="check_abstract_top")
parser.add_argument("--lef", required=True, help="abstract of acq_top")
parser.add_argument("--db", required=True, help="routed database the abstract was written from")
parser.add_argument("--rules", required=True, help="rules report of that database, passing or failed")
parser.add_argument("--pattern", default=os.path.join(HERE, "..", "..", "flow", "top", "load.tcl"),
                    help="script that sets the TopMetal1 strap pattern")
parser.add_argument("--macro", default="acq_top")
arguments = parser.parse_args()

RESERVED_PITCH_UM = 1.92
COVERED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
LISTED = 8


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
def read_lef(path, macro, dbu):
    """Size, pins {name: (use, [(layer, rect)])} and obstructions [(layer, rect)]
    of one macro, in database units. Any statement it can't place fails."""
    checklib.require_file(path, "abstract")
    size = None
    pins = {}
    obstructions = []
    state = "outside"
    pin = layer = None
    to_dbu = lambda words: tuple(round(float(word) * dbu) for word in words)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            where = f"{path}:{number}"
            if state == "outside":
                if key == "MACRO" and words[1] == macro:
                    state = "macro"
                continue
            if state == "macro":
                if key == "SIZE":
                    size = to_dbu([words[1], words[3]])
                elif key == "PIN":
                    pin = words[1]
                    pins[pin] = ["SIGNAL", []]
                    state = "pin"
                elif key == "OBS":
                    state = "obs"
                    layer = None
                elif key == "END" and len(words) > 1 and words[1] == macro:
                    state = "done"
                    break
                continue
            if state == "pin":
                if key == "USE":
                    pins[pin][0] = words[1]
                elif key == "PORT":
                    state = "port"
                    layer = None
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    state = "macro"
                continue
            # Inside a port or the obstructions: layers and rectangles alone
            if key == "END":
                state = "pin" if state == "port" else "macro"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer and len(words) >= 6 and words[5] == ";":
                rect = to_dbu(words[1:5])
                (pins[pin][1] if state == "port" else obstructions).append((layer, rect))
            else:
                raise CannotRun(f"unparsed line {where}: {line.strip()}")
    if state != "done":
        raise CannotRun(f"{path} holds no complete macro {macro}")
    if size is None:
        raise CannotRun(f"{path} gives {macro} no SIZE")
    return size, pins, obstructions


def outline_top(overlaps, x):
    """Height of the outline at x, from the OVERLAP rectangles."""
    spans = merged([(rect[1], rect[3]) for rect in overlaps if rect[0] <= x <= rect[2]])
    return spans[0][1] if spans and spans[0][0] == 0 else 0


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def merged(intervals):
    spans = []
    for low, high in sorted(intervals):
        if spans and low <= spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], high)
        else:
            spans.append([low, high])
    return spans


def covered(low, high, intervals):
    """Whether the intervals cover low..high."""
    for start, end in merged(intervals):
        if start <= low < end:
            low = end
    return low >= high


def uncovered(rect, covers):
    """Whether part of rect lies outside every rectangle of covers."""
    x1, y1, x2, y2 = rect
    inside = [c for c in covers if c[0] < x2 and c[2] > x1 and c[1] < y2 and c[3] > y1]
    edges = sorted({x1, x2} | {min(max(c[0], x1), x2) for c in inside} | {min(max(c[2], x1), x2) for c in inside})
    for left, right in zip(edges, edges[1:]):
        spans = [(c[1], c[3]) for c in inside if c[0] <= left and c[2] >= right]
        if not covered(y1, y2, spans):
            return True
    return False


def open_pieces(region, covers):
    """Parts of the rectangle region that no rectangle of covers reaches, as
    rectangles of x slabs."""
    rx1, ry1, rx2, ry2 = region
    inside = sorted((max(c[0], rx1), max(c[1], ry1), min(c[2], rx2), min(c[3], ry2)) for c in covers
                    if c[0] < rx2 and c[2] > rx1 and c[1] < ry2 and c[3] > ry1)
    edges = sorted({rx1, rx2} | {c[0] for c in inside} | {c[2] for c in inside})
    pieces = []
    active = []
    next_cover = 0
    for left, right in zip(edges, edges[1:]):
        while next_cover < len(inside) and inside[next_cover][0] <= left:
            active.append(inside[next_cover])
            next_cover += 1
        active = [c for c in active if c[2] > left]
        low = ry1
        for start, end in merged([(c[1], c[3]) for c in active]):
            if start > low:
                pieces.append((left, low, right, start))
            low = max(low, end)
        if low < ry2:
            pieces.append((left, low, right, ry2))
    return pieces


def on_edge(rect, overlaps):
    """Whether a side of rect lies on the outline's edge: a point just beyond
    its middle is outside every OVERLAP rectangle."""
    x1, y1, x2, y2 = rect
    beyond = [(x1 - 1, (y1 + y2) // 2), (x2 + 1, (y1 + y2) // 2), ((x1 + x2) // 2, y1 - 1), ((x1 + x2) // 2, y2 + 1)]
    return any(not any(o[0] <= x <= o[2] and o[1] <= y <= o[3] for o in overlaps) for x, y in beyond)


def placed(inst, box):
    """A master's box in die coordinates."""
    outline = inst.getBBox()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise CannotRun(f"{inst.getName()} in orientation {orient}")
    if orient in ("MY", "R180"):
        x1, x2 = outline.getDX() - x2, outline.getDX() - x1
    if orient in ("MX", "R180"):
        y1, y2 = outline.getDY() - y2, outline.getDY() - y1
    return (outline.xMin() + x1, outline.yMin() + y1, outline.xMin() + x2, outline.yMin() + y2)


def via_boxes(via, origin, layer):
    x, y = (origin.x(), origin.y()) if hasattr(origin, "x") else origin
    for box in via.getBoxes():
        if box.getTechLayer() == layer:
            yield (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


# ------------------------------------------------------------------------------
# Database: Metal4 shapes and TopMetal1 straps
# ------------------------------------------------------------------------------
def metal4_shapes(block, layer):
    """Metal4 shapes as (kind, rect): signal, supply, supply_in_macro, pin,
    fill, or macro (obstructions and pins of a hardened block)."""
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def inside_macro(x1, y1, x2, y2):
        return any(x1 >= box.xMin() and x2 <= box.xMax() and y1 >= box.yMin() and y2 <= box.yMax()
                   for box in macros)

    shapes = []
    iterator, path, path_shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        origin = box.getViaXY()
                        origin_y = origin.y() if hasattr(origin, "y") else origin[1]
                        for rect in via_boxes(via, origin, layer):
                            # As in the rules report, a via lies in a macro by its origin
                            inside = inside_macro(rect[0], origin_y, rect[2], origin_y)
                            shapes.append(("supply_in_macro" if inside else "supply", rect))
                    elif box.getTechLayer() == layer:
                        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        shapes.append(("supply_in_macro" if inside_macro(*rect) else "supply", rect))
            continue
        wire = net.getWire()
        if wire is None:
            continue
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    shapes += [("signal", rect) for rect in via_boxes(via, shape.getViaXY(), layer)]
                elif shape.getTechLayer() == layer:
                    shapes.append(("signal", (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        shapes += [("signal", rect) for name, rect in wire_patches(wire) if name == layer.getName()]
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() == layer:
                    shapes.append(("pin", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for fill in block.getFills():
        if fill.getTechLayer() == layer:
            rect = fill.getRect()
            shapes.append(("fill", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        boxes = list(master.getObstructions())
        boxes += [box for mterm in master.getMTerms() for pin in mterm.getMPins() for box in pin.getGeometry()]
        shapes += [("macro", placed(inst, box)) for box in boxes if box.getTechLayer() == layer]
    return shapes


def strap_shapes(block, layer):
    """TopMetal1 supply shapes {net: [rect]}: the grid's straps and the
    hardened blocks' strap pins."""
    straps = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            raise CannotRun(f"the database has no net {name}")
        rects = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for swire in net.getSWires() for box in swire.getWires()
                 if not box.isVia() and box.getTechLayer() == layer]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                rects += [placed(inst, box) for pin in iterm.getMTerm().getMPins()
                          for box in pin.getGeometry() if box.getTechLayer() == layer]
        straps[name] = rects
    return straps


def strap_pattern(path, dbu):
    """Pitch, offset and width of the strap pattern, in database units."""
    checklib.require_file(path, "strap pattern script")
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name in ("strap_pitch", "strap_offset", "strap_width"):
        found = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)\s*$", text, re.MULTILINE)
        if not found:
            raise CannotRun(f"{path} does not set {name}")
        values[name] = round(float(found.group(1)) * dbu)
    return values["strap_pitch"], values["strap_offset"], values["strap_width"]


def rules_clear(path):
    checklib.require_file(path, "rules report")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "reserved_tracks_clear":
                if not words[1].isdigit():
                    raise CannotRun(f"unparsed line in {path}: {line.strip()}")
                return int(words[1])
    raise CannotRun(f"{path} has no reserved_tracks_clear line")


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def main(report):
    design, block = checklib.open_design(arguments.db, [])
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    metal4 = tech.findLayer("Metal4")
    tm1 = tech.findLayer("TopMetal1")
    die = block.getDieArea()
    size, pins, obstructions = read_lef(arguments.lef, arguments.macro, dbu)
    report.figure("abstract", arguments.lef)
    report.figure("database", arguments.db)
    report.figure("rules_report", arguments.rules)
    if size != (die.dx(), die.dy()) or die.xMin() or die.yMin():
        raise CannotRun(f"the abstract's size {size} is not the database's die")
    overlaps = [rect for layer, rect in obstructions if layer == "OVERLAP"]
    if not overlaps:
        raise CannotRun("the abstract has no OVERLAP outline")
    if any(checklib.overlap_area(a, b) for i, a in enumerate(overlaps) for b in overlaps[i + 1:]):
        raise CannotRun("the abstract's OVERLAP rectangles overlap, so its area can't be summed")

    # Reserved tracks as the rules report takes them
    step = round(RESERVED_PITCH_UM * dbu)
    clearance = metal4.getWidth() // 2 + metal4.getSpacing()
    tracks = [die.xMin() + j * step for j in range((die.xMax() - die.xMin()) // step + 1)]

    def hits(x1, x2):
        first = max(0, -((die.xMin() - x1 + clearance) // step))
        last = (x2 + clearance - die.xMin()) // step
        return [j for j in range(first, min(last, len(tracks) - 1) + 1)
                if x1 < tracks[j] + clearance and x2 > tracks[j] - clearance]

    tops = [outline_top(overlaps, x) for x in tracks]
    notch = [j for j, top in enumerate(tops) if top < die.yMax()]
    report.figure("reserved_tracks", f"{len(tracks)} ({len(notch)} under the notch)")

    # The rules report's clear tracks: no metal of the block, supply inside
    # macros aside, and outside every macro that covers Metal4
    shapes = metal4_shapes(block, metal4)
    unclear = {j for kind, rect in shapes if kind != "supply_in_macro" for j in hits(rect[0], rect[2])}
    clear = [j for j in range(len(tracks)) if j not in unclear]
    expected = rules_clear(arguments.rules)
    report.figure("rules_report_clear", expected)
    report.figure("database_clear", f"{len(clear)} ({len(set(clear) & set(notch))} under the notch), "
                  "this check's reading of the same rule")
    if len(clear) != expected:
        raise CannotRun(f"this check counts {len(clear)} clear tracks, the rules report {expected}")

    # Tracks open in the abstract: no Metal4 obstruction or pin in the band
    # within the outline
    blockers = [rect for layer, rect in obstructions if layer == "Metal4"]
    blockers += [rect for _, (_, shapes_of_pin) in pins.items() for layer, rect in shapes_of_pin if layer == "Metal4"]
    closed = {}
    for rect in blockers:
        for j in hits(rect[0], rect[2]):
            if rect[1] < tops[j] and rect[3] > 0:
                closed.setdefault(j, []).append((max(rect[1], 0), min(rect[3], tops[j])))
    open_tracks = [j for j in range(len(tracks)) if j not in closed]
    open_notch = [j for j in notch if j not in closed]
    report.figure("open_full_height", f"{len(open_tracks)} (rules report clear {expected})")
    report.figure("open_notch_to_south", f"{len(open_notch)} of {len(notch)}")

    obstructed = [j for j in clear if j in closed]
    report.figure("clear_tracks_obstructed", len(obstructed))
    for j in obstructed[:LISTED]:
        print(f"  clear track x = {tracks[j] / dbu:.2f} um obstructed in the abstract")
    if obstructed:
        report.fail("reserved_tracks", f"{len(obstructed)} tracks clear in the rules report are obstructed")

    # Block metal beneath an open span of a band
    exposed = 0
    for kind, rect in shapes:
        for j in hits(rect[0], rect[2]):
            low, high = max(rect[1], 0), min(rect[3], tops[j])
            if low < high and not covered(low, high, closed.get(j, [])):
                exposed += 1
                if exposed <= LISTED:
                    print(f"  {kind} metal on track x = {tracks[j] / dbu:.2f} um, y {low / dbu:.2f} to "
                          f"{high / dbu:.2f} um, left open")
    report.figure("metal_under_open_track", exposed)
    if exposed:
        report.fail("reserved_tracks", f"{exposed} Metal4 shapes of the block lie under open reserved tracks")

    # TopMetal1 straps of the pattern as supply pins
    pitch, offset, width = strap_pattern(arguments.pattern, dbu)
    straps = strap_shapes(block, tm1)
    pin_rects = {name: [rect for layer, rect in pins.get(name, ("", []))[1] if layer == "TopMetal1"]
                 for name in straps}
    tm1_obstructions = [rect for layer, rect in obstructions if layer == "TopMetal1"]
    not_pins = 0
    over_straps = 0
    strap_count = 0
    for index, name in enumerate(("VDD", "VSS")):
        first = offset + index * pitch // 2
        centres = [first + k * pitch for k in range(die.dx() // pitch + 2)
                   if die.xMin() <= first + k * pitch - width // 2 and first + k * pitch + width // 2 <= die.xMax()]
        columns = {(rect[0] + rect[2]) // 2 for rect in straps[name]}
        missing = [centre for centre in centres if centre not in columns]
        off_pattern = [centre for centre in columns if centre not in centres]
        report.figure(f"strap_columns {name}", f"{len(centres)} in the pattern, {len(missing)} without a strap, "
                      f"{len(off_pattern)} off the pattern")
        report.figure(f"topmetal1_pin_shapes {name}", len(pin_rects[name]))
        if missing:
            report.fail("supply_pins", f"{len(missing)} {name} columns of the pattern have no strap, "
                        f"first at x = {missing[0] / dbu:.2f} um")
        # A strap is the pattern's column, all of whose shapes must be pin
        for centre in sorted(columns):
            shapes_of_strap = [rect for rect in straps[name] if (rect[0] + rect[2]) // 2 == centre]
            pieces = [(rect[0], max(rect[1], o[1]), rect[2], min(rect[3], o[3]))
                      for rect in shapes_of_strap for o in overlaps
                      if o[0] <= rect[0] and rect[2] <= o[2] and rect[1] < o[3] and rect[3] > o[1]]
            if any(uncovered(piece, pin_rects[name]) for piece in pieces):
                not_pins += 1
                if not_pins <= LISTED:
                    print(f"  {name} strap at x = {centre / dbu:.2f} um is not all pin")
            over_straps += any(o[0] < rect[2] and o[2] > rect[0] and o[1] < rect[3] and o[3] > rect[1]
                               for rect in shapes_of_strap for o in tm1_obstructions)
        strap_count += len(columns)
    report.figure("straps_not_all_pin", f"{not_pins} of {strap_count}")
    report.figure("straps_under_obstruction", f"{over_straps} of {strap_count}")
    if not_pins:
        report.fail("supply_pins", f"{not_pins} TopMetal1 straps are not all supply pin")
    if over_straps:
        report.fail("supply_pins", f"{over_straps} TopMetal1 straps lie under a TopMetal1 obstruction")


    # Metal1 to Metal5 over the whole outline: each point obstructed, a pin
    # or its spacing, or in the band of a reserved track the database leaves
    # clear
    outline_area = sum((o[2] - o[0]) * (o[3] - o[1]) for o in overlaps)
    report.figure("outline_area", f"{outline_area / dbu ** 2:.0f} um2")
    signal_pins = [(name, layer, rect) for name, (use, shapes_of_pin) in pins.items()
                   if use not in ("POWER", "GROUND") for layer, rect in shapes_of_pin]
    bands = [(tracks[j] - clearance, 0, tracks[j] + clearance, tops[j]) for j in clear]
    open_layers = []
    off_edge = []
    blocked_pins = []
    for name in COVERED_LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            raise CannotRun(f"the database's technology has no layer {name}")
        spacing = layer.getSpacing()
        pins_here = [(pin, rect) for pin, pin_layer, rect in signal_pins if pin_layer == name]
        access = [(rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing)
                  for _, rect in pins_here]
        layer_obstructions = [rect for obstruction_layer, rect in obstructions if obstruction_layer == name]
        covers = layer_obstructions + access
        covers += [rect for _, (_, shapes_of_pin) in pins.items() for pin_layer, rect in shapes_of_pin
                   if pin_layer == name]
        if name == "Metal4":
            covers += bands
        pieces = [piece for o in overlaps for piece in open_pieces(o, covers)]
        area = sum((p[2] - p[0]) * (p[3] - p[1]) for p in pieces)
        report.figure(f"open_area {name}", f"{area / dbu ** 2:.1f} um2 "
                      f"({100 * area / outline_area:.1f}% of the outline), {len(pins_here)} signal pin shapes")
        for piece in sorted(pieces, key=lambda p: -(p[2] - p[0]) * (p[3] - p[1]))[:LISTED]:
            print(f"  {name} open at x {piece[0] / dbu:.2f} to {piece[2] / dbu:.2f} um, "
                  f"y {piece[1] / dbu:.2f} to {piece[3] / dbu:.2f} um")
        if area:
            open_layers.append(name)
        # The pins and their spacing stay free of obstruction, reached from
        # outside the outline
        for (pin, rect), hole in zip(pins_here, access):
            if not on_edge(rect, overlaps):
                off_edge.append(pin)
            clipped = [(max(hole[0], o[0]), max(hole[1], o[1]), min(hole[2], o[2]), min(hole[3], o[3]))
                       for o in overlaps]
            if any(checklib.overlap_area(piece, obstruction) for piece in clipped
                   for obstruction in layer_obstructions):
                blocked_pins.append(pin)
    if open_layers:
        report.fail("obstruction", f"{', '.join(open_layers)} open inside the outline "
                    "beyond the pins and the clear reserved tracks")
    report.figure("pins_off_edge", len(off_edge))
    report.figure("pins_under_obstruction", len(blocked_pins))
    for pin in (off_edge + blocked_pins)[:LISTED]:
        print(f"  pin {pin} {'off the edge' if pin in off_edge else 'obstructed within its spacing'}")
    if off_edge:
        report.fail("pin_access", f"{len(off_edge)} signal pin shapes lie off the outline's edge")
    if blocked_pins:
        report.fail("pin_access", f"{len(blocked_pins)} signal pin shapes have an obstruction within their spacing")


checklib.run("check_abstract_top", main)
