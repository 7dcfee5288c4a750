# ==============================================================================
# check_abstract_antenna.py
# Abstract's pin antenna areas against the routed database
# ==============================================================================
import argparse

import odb

import checklib
from checklib import CannotRun
from wirelib import wire_patches

parser = argparse.ArgumentParser(prog="check_abstract_antenna")
parser.add_argument("--lef", required=True, help="abstract of the level")
parser.add_argument("--db", required=True, help="routed database the abstract was written from")
parser.add_argument("--part-lef", help="abstract of the partition that the level places")
arguments = parser.parse_args()

# Declared areas have four decimals. A difference within the floor passes
# whatever its share, so that a via's cut or a short stub rounded to 0.1 um2
# is not judged by its last digit.
TOLERANCE = 0.01
FLOOR_UM2 = 0.001
LISTED = 8


# ------------------------------------------------------------------------------
# Abstracts
# ------------------------------------------------------------------------------
def read_antenna(path):
    """{macro: {pin: {"use", "gate", "diff", "metal": {layer}, "cut": {layer}}}},
    from the pin statements. A statement it can't place fails."""
    checklib.require_file(path, "abstract")
    macros = {}
    macro = pin = None
    model = None
    in_port = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            where = f"{path}:{number}"
            if key == "MACRO":
                macro = words[1]
                macros[macro] = {}
                continue
            if macro is None:
                continue
            if pin is None:
                if key == "PIN":
                    pin = words[1]
                    model = None
                    macros[macro][pin] = {"use": "SIGNAL", "gate": None, "diff": None, "metal": {}, "cut": {}}
                elif key == "END" and words[1:2] == [macro]:
                    macro = None
                continue
            entry = macros[macro][pin]
            if in_port:
                in_port = key != "END"
                continue
            if key == "PORT":
                in_port = True
            elif key == "END" and words[1:2] == [pin]:
                pin = None
            elif key in ("DIRECTION", "SHAPE"):
                pass
            elif key == "USE":
                entry["use"] = words[1]
            elif key == "ANTENNAMODEL":
                model = words[1]
                if model != "OXIDE1":
                    raise CannotRun(f"{where}: antenna model {model} is not read")
            elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                if key == "ANTENNAGATEAREA" and model != "OXIDE1":
                    raise CannotRun(f"{where}: gate area outside an OXIDE1 model")
                field = "gate" if key == "ANTENNAGATEAREA" else "diff"
                entry[field] = (entry[field] or 0.0) + float(words[1])
            elif key in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                if len(words) != 5 or words[2] != "LAYER":
                    raise CannotRun(f"{where}: partial area without its layer")
                field = "metal" if key == "ANTENNAPARTIALMETALAREA" else "cut"
                if words[3] in entry[field]:
                    raise CannotRun(f"{where}: layer {words[3]} declared twice")
                entry[field][words[3]] = float(words[1])
            else:
                raise CannotRun(f"unparsed line {where}: {line.strip()}")
    if macro is not None or pin is not None:
        raise CannotRun(f"{path} ends inside a macro")
    if not macros:
        raise CannotRun(f"{path} holds no macro")
    return macros


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
def terminal_areas(mterm, part_pins):
    """Gate and diffusion area of one master terminal, in um2."""
    master = mterm.getMaster()
    if master.isBlock():
        if part_pins is None or master.getName() not in part_pins:
            raise CannotRun(f"{master.getName()} is placed but its abstract was not given (--part-lef)")
        declared = part_pins[master.getName()].get(mterm.getName())
        if declared is None:
            raise CannotRun(f"{master.getName()} abstract has no pin {mterm.getName()}")
        if mterm.getSigType() not in ("POWER", "GROUND") and (declared["gate"] is None or declared["diff"] is None):
            raise CannotRun(f"{master.getName()} abstract declares no gate or diffusion area on {mterm.getName()}")
        return declared["gate"] or 0.0, declared["diff"] or 0.0
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    diff = sum(area for area, _ in mterm.getDiffArea())
    return gate, diff


def covered_area(rects):
    """Area of the union of rectangles: each column between x edges keeps a
    bit a row between y edges."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    column_of = {x: i for i, x in enumerate(xs)}
    row_of = {y: i for i, y in enumerate(ys)}
    columns = [0] * len(xs)
    for x1, y1, x2, y2 in rects:
        bits = ((1 << row_of[y2]) - 1) ^ ((1 << row_of[y1]) - 1)
        for i in range(column_of[x1], column_of[x2]):
            columns[i] |= bits
    heights = [ys[j + 1] - ys[j] for j in range(len(ys) - 1)]
    area = 0
    for i, bits in enumerate(columns[:-1]):
        height = sum(heights[j] for j in range(len(heights)) if bits >> j & 1)
        area += height * (xs[i + 1] - xs[i])
    return area


def wire_rects(net):
    """{layer name: [rect]} of the net's routed wire and vias."""
    found = {}
    wire = net.getWire()
    if wire is None:
        return found
    iterator, path, path_shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                found.setdefault(shape.getTechLayer().getName(), []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getTechVia() or shape.getVia()
            origin = shape.getViaXY()
            x, y = (origin.x(), origin.y()) if hasattr(origin, "x") else origin
            for box in via.getBoxes():
                found.setdefault(box.getTechLayer().getName(), []).append(
                    (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    for layer, rect in wire_patches(wire):
        found.setdefault(layer, []).append(rect)
    return found


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def main(report):
    design, block = checklib.open_design(arguments.db, [])
    tech = block.getTech()
    dbu2 = block.getDbUnitsPerMicron() ** 2
    abstract = read_antenna(arguments.lef)
    if block.getName() not in abstract:
        raise CannotRun(f"{arguments.lef} holds no macro {block.getName()}")
    pins = abstract[block.getName()]
    part_pins = read_antenna(arguments.part_lef) if arguments.part_lef else None
    report.figure("abstract", arguments.lef)
    report.figure("database", arguments.db)
    if part_pins is not None:
        report.figure("partition_abstract", arguments.part_lef)
        for macro, macro_pins in part_pins.items():
            if all(entry["gate"] is None and entry["diff"] is None for entry in macro_pins.values()):
                raise CannotRun(f"{arguments.part_lef} declares no antenna area on {macro}")

    signal_bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    signal_pins = {name for name, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
    names = {bterm.getName() for bterm in signal_bterms}
    if names != signal_pins:
        raise CannotRun(f"{len(names ^ signal_pins)} signal pins differ between the abstract and the database")

    checked = 0
    worst = (0.0, "none")
    largest_difference = 0.0
    largest = {"gate": (0.0, "-"), "diff": (0.0, "-"), "metal": (0.0, "-")}
    missing = []
    differing = []
    for bterm in sorted(signal_bterms, key=lambda bterm: bterm.getName()):
        name = bterm.getName()
        declared = pins[name]
        net = bterm.getNet()
        gate = diff = 0.0
        metal, cut = {}, {}
        if net is not None:
            if len(net.getSWires()):
                raise CannotRun(f"signal net {net.getName()} has special wiring, which this check does not read")
            for iterm in net.getITerms():
                terminal_gate, terminal_diff = terminal_areas(iterm.getMTerm(), part_pins)
                gate += terminal_gate
                diff += terminal_diff
            for layer_name, rects in wire_rects(net).items():
                layer = tech.findLayer(layer_name)
                kind = {"ROUTING": metal, "CUT": cut}.get(layer.getType())
                if kind is None:
                    raise CannotRun(f"net {net.getName()} has wire on layer {layer_name}")
                kind[layer_name] = covered_area(rects) / dbu2
        checked += 1

        # Each area the database gives against the abstract's
        measured = [("ANTENNAGATEAREA", gate, declared["gate"]), ("ANTENNADIFFAREA", diff, declared["diff"])]
        for field, statement in (("metal", "ANTENNAPARTIALMETALAREA"), ("cut", "ANTENNAPARTIALCUTAREA")):
            areas = metal if field == "metal" else cut
            for layer_name in sorted(set(areas) | set(declared[field])):
                measured.append((f"{statement} {layer_name}", areas.get(layer_name, 0.0),
                                 declared[field].get(layer_name)))
        for statement, value, stated in measured:
            if stated is None:
                if statement.startswith(("ANTENNAGATEAREA", "ANTENNADIFFAREA")) or value > 0:
                    missing.append(f"{name} lacks {statement} ({value:.4f} um2 in the database)")
                continue
            difference = abs(stated - value)
            relative = difference / value if value > 0 else (0.0 if difference == 0 else float("inf"))
            if value > 0 and relative > worst[0]:
                worst = (relative, f"{name} {statement}")
            largest_difference = max(largest_difference, difference)
            if difference > FLOOR_UM2 and relative > TOLERANCE:
                differing.append(f"{name} {statement} declares {stated:.4f} um2, the database gives {value:.4f} um2")
        for field, value in (("gate", gate), ("diff", diff), ("metal", sum(metal.values()))):
            if value > largest[field][0]:
                largest[field] = (value, name)

    report.figure("pins_checked", checked)
    for field, (value, name) in largest.items():
        report.figure(f"largest_{field}_area", f"{value:.4f} um2 ({name})")
    report.figure("worst_relative_difference", f"{100 * worst[0]:.4f}% ({worst[1]}), limit {100 * TOLERANCE:.0f}% "
                  f"beyond {FLOOR_UM2} um2")
    report.figure("largest_difference", f"{largest_difference:.5f} um2")
    report.figure("statements_missing", len(missing))
    report.figure("areas_differing", len(differing))
    for line in (missing + differing)[:LISTED]:
        print(f"  {line}")
    if missing:
        report.fail("missing_area", f"{len(missing)} of the database's areas are not declared on their pins")
    if differing:
        report.fail("area_difference", f"{len(differing)} declared areas differ from the database's by more "
                    f"than {100 * TOLERANCE:.0f}%")


checklib.run("check_abstract_antenna", main)
