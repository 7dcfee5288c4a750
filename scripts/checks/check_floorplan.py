# ==============================================================================
# check_floorplan.py
# Floorplan, utilization and scan targets on a placed database
# ==============================================================================
import argparse
import glob
import re

import odb

import checklib
from checklib import CannotRun, matches, overlap_area, plain_name, rect_of, separation

parser = argparse.ArgumentParser(prog="check_floorplan")
parser.add_argument("level", choices=["part", "top"])
parser.add_argument("database")
parser.add_argument("--stage", choices=["auto", "placed", "routed"], default="auto")
parser.add_argument("--targets", default=checklib.TARGETS)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def polygon_slabs(points):
    """Horizontal slabs (y1, y2, [(x1, x2), ...]) of a rectilinear polygon."""
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
    levels = sorted({y for _, y1, y2 in edges for y in (y1, y2)})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y1, y2 in edges if y1 < middle < y2)
        slabs.append((low, high, list(zip(crossings[0::2], crossings[1::2]))))
    return slabs


def slab_area(slabs, rect=None):
    area = 0
    for low, high, spans in slabs:
        for x1, x2 in spans:
            box = (x1, low, x2, high)
            area += overlap_area(box, rect) if rect else (x2 - x1) * (high - low)
    return area


def subtract_spans(span, cuts):
    """Parts of the interval span left after removing the intervals in cuts."""
    pieces = [span]
    for cut_low, cut_high in cuts:
        next_pieces = []
        for low, high in pieces:
            if cut_high <= low or cut_low >= high:
                next_pieces.append((low, high))
                continue
            if cut_low > low:
                next_pieces.append((low, cut_low))
            if cut_high < high:
                next_pieces.append((cut_high, high))
        pieces = next_pieces
    return pieces


def pin_edge(inst):
    """Edge of an instance that holds most of its signal pins."""
    box = rect_of(inst.getBBox())
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if not (iterm.isInputSignal() or iterm.isOutputSignal()):
            continue
        pin = rect_of(iterm.getBBox())
        centre_x = (pin[0] + pin[2]) / 2
        centre_y = (pin[1] + pin[3]) / 2
        distances = {"west": centre_x - box[0], "east": box[2] - centre_x,
                     "south": centre_y - box[1], "north": box[3] - centre_y}
        counts[min(distances, key=distances.get)] += 1
    edge = max(counts, key=counts.get)
    return edge if counts[edge] else None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main(report):
    targets = checklib.load_targets(arguments.targets)
    kit = targets["kit"]
    level = targets[arguments.level]
    spare_prefix = targets["spares"]["prefix"]
    design, block = checklib.open_design(arguments.database, [kit["stdcell_liberty"]["slow"]])
    netlist = checklib.Netlist(design, block, kit)
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    report.figure("level", arguments.level)
    report.figure("database", arguments.database)
    if block.getName() != level["design"]:
        report.fail("design", f"database holds {block.getName()}, not {level['design']}")

    die = rect_of(block.getDieArea())
    core_points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    core_slabs = polygon_slabs(core_points)
    core_area = slab_area(core_slabs)
    if core_area <= 0:
        raise CannotRun("the database has no core area")
    rows = [rect_of(row.getBBox()) for row in block.getRows()]
    if not rows:
        raise CannotRun("the database has no rows")
    row_height = min(row[3] - row[1] for row in rows)

    # Instance classes
    macros, cells, fill, taps, unplaced = [], [], [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(plain_name(inst.getName()))
        if master.isBlock():
            macros.append(inst)
        elif master.getType() in kit["tap_classes"]:
            taps.append(inst)
        elif master.getType() in kit["fill_classes"] or matches(master.getName(), kit["fill_masters"]):
            fill.append(inst)
        elif master.getType().startswith("CORE"):
            cells.append(inst)
    if unplaced:
        report.fail("placement", f"{len(unplaced)} instances unplaced, first {unplaced[0]}")
    if not cells:
        raise CannotRun("the database has no standard cells")

    routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")
    stage = arguments.stage if arguments.stage != "auto" else ("routed" if routed else "placed")
    report.figure("stage", stage)

    # ------------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------------
    def area(insts):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)

    macro_area = sum(slab_area(core_slabs, rect_of(inst.getBBox())) for inst in macros)
    cell_area = area(cells)
    spares = [inst for inst in cells if plain_name(inst.getName()).startswith(spare_prefix)]
    tap_area = area(taps)
    free_area = core_area - macro_area
    utilization = 100.0 * cell_area / free_area
    signoff_utilisation = 100.0 * (cell_area + tap_area + macro_area) / core_area
    report.figure("core_area_um2", core_area / dbu ** 2, 0)
    report.figure("macro_area_um2", macro_area / dbu ** 2, 0)
    report.figure("free_area_um2", free_area / dbu ** 2, 0)
    report.figure("cells", len(cells))
    report.figure("cell_area_um2", cell_area / dbu ** 2, 0)
    report.figure("fill_and_decap_cells", len(fill))
    report.figure("tap_cells", len(taps))
    report.figure("utilization_pct", utilization)
    report.figure("utilization_without_spares_pct", 100.0 * (cell_area - area(spares)) / free_area)
    report.figure("utilization_basis", "cells without fill, tap or decap / (core - macro footprints)")
    report.figure("signoff_utilisation_pct", signoff_utilisation)
    report.figure("signoff_utilisation_basis", "(cells + taps + macros) / core")
    # The specification's utilization target binds the partition only
    if arguments.level == "part":
        report.hold("utilization_pct", utilization, *level[f"utilization_{stage}_pct"], unit="%")

    # ------------------------------------------------------------------------------
    # Placeable area: rows less hard placement blockages
    # ------------------------------------------------------------------------------
    hard_blockages = [rect_of(blockage.getBBox()) for blockage in block.getBlockages()
                      if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    placeable = []
    for row in rows:
        cuts = [(box[0], box[2]) for box in hard_blockages if box[1] < row[3] and box[3] > row[1]]
        for low, high in subtract_spans((row[0], row[2]), cuts):
            placeable.append((low, row[1], high, row[3]))
    cell_boxes = [rect_of(inst.getBBox()) for inst in cells + fill + taps]

    # ------------------------------------------------------------------------------
    # SRAM keep-outs and orientation
    # ------------------------------------------------------------------------------
    srams = [inst for inst in macros if matches(inst.getMaster().getName(), kit["sram_masters"])]
    report.figure("srams", len(srams))
    worst_keepout = None
    worst_pin_keepout = None
    for inst in srams:
        name = plain_name(inst.getName())
        box = rect_of(inst.getBBox())
        keepout = min(separation(box, other) for other in placeable + cell_boxes)
        edge = pin_edge(inst)
        ahead = []
        for other in placeable + cell_boxes:
            if edge in ("north", "south") and other[0] < box[2] and other[2] > box[0]:
                gap = other[1] - box[3] if edge == "north" else box[1] - other[3]
            elif edge in ("east", "west") and other[1] < box[3] and other[3] > box[1]:
                gap = other[0] - box[2] if edge == "east" else box[0] - other[2]
            else:
                continue
            if gap >= 0:
                ahead.append(gap)
        pin_keepout = min(ahead) if ahead else None
        halo = inst.getHalo()
        halo_text = "none" if halo is None else f"{um(halo.xMin()):.2f}"
        report.figure(f"sram {name}", f"{inst.getOrient()} pins {edge} keep-out {um(keepout):.2f} um, "
                      f"pin edge {'open' if pin_keepout is None else f'{um(pin_keepout):.2f}'} um, halo {halo_text}")
        if um(keepout) < level["keepout_um"] - 1e-6:
            report.fail("keepout", f"{name} has placeable rows or cells {um(keepout):.2f} um away, "
                        f"under {level['keepout_um']} um")
        if pin_keepout is not None and um(pin_keepout) < level["pin_edge_keepout_um"] - 1e-6:
            report.fail("keepout", f"{name} pin edge ({edge}) has rows or cells {um(pin_keepout):.2f} um away, "
                        f"under {level['pin_edge_keepout_um']} um")
        worst_keepout = keepout if worst_keepout is None else min(worst_keepout, keepout)
        if pin_keepout is not None:
            worst_pin_keepout = pin_keepout if worst_pin_keepout is None else min(worst_pin_keepout, pin_keepout)
    if worst_keepout is not None:
        report.figure("sram_keepout_min_um", um(worst_keepout))
    if worst_pin_keepout is not None:
        report.figure("sram_pin_edge_keepout_min_um", um(worst_pin_keepout))

    core_box = (min(x for x, _ in core_points), min(y for _, y in core_points),
                max(x for x, _ in core_points), max(y for _, y in core_points))
    for rule in level["macro"] if arguments.level == "part" else []:
        placed = [inst for inst in macros if inst.getMaster().getName() == rule["master"]]
        if len(placed) != rule["count"]:
            report.fail("macro_orientation", f"{len(placed)} instances of {rule['master']}, expected {rule['count']}")
        for inst in placed:
            name = plain_name(inst.getName())
            box = rect_of(inst.getBBox())
            if inst.getOrient() != rule["orientation"]:
                report.fail("macro_orientation", f"{name} is {inst.getOrient()}, not {rule['orientation']}")
            gap = {"north": core_box[3] - box[3], "south": box[1] - core_box[1],
                   "east": core_box[2] - box[2], "west": box[0] - core_box[0]}[rule["edge"]]
            if gap >= row_height:
                report.fail("macro_orientation", f"{name} stands {um(gap):.2f} um off the core's {rule['edge']} edge")
            if pin_edge(inst) != rule["pins_face"]:
                report.fail("macro_orientation", f"{name} pins face {pin_edge(inst)}, not {rule['pins_face']}")

    # ------------------------------------------------------------------------------
    # Top: partitions, ring banks, channels and notch
    # ------------------------------------------------------------------------------
    if arguments.level == "top":
        partitions = [inst for inst in macros if inst.getMaster().getName() == level["partition_master"]]
        for name, orientation in level["partitions"].items():
            inst = block.findInst(name)
            if inst is None:
                report.fail("macro_orientation", f"no partition instance {name}")
                continue
            report.figure(f"partition {name}", f"{inst.getOrient()} at {um(inst.getBBox().xMin()):.2f} "
                          f"{um(inst.getBBox().yMin()):.2f}")
            if inst.getOrient() != orientation:
                report.fail("macro_orientation", f"{name} is {inst.getOrient()}, not {orientation}")
        if len(partitions) != len(level["partitions"]):
            report.fail("macro_orientation", f"{len(partitions)} partitions placed, expected {len(level['partitions'])}")

        ring = level["ring"]
        banks = [inst for inst in macros if inst.getMaster().getName() == ring["master"]]
        rows_by_y = {}
        for inst in banks:
            rows_by_y.setdefault(inst.getBBox().yMin(), []).append(inst)
        if len(banks) != ring["count"] or len(rows_by_y) != ring["rows"]:
            report.fail("ring_banks", f"{len(banks)} banks in {len(rows_by_y)} rows, expected "
                        f"{ring['count']} in {ring['rows']}")
        else:
            lower, upper = (rows_by_y[y] for y in sorted(rows_by_y))
            faces = ({pin_edge(inst) for inst in lower}, {pin_edge(inst) for inst in upper})
            band = min(inst.getBBox().yMin() for inst in upper) - max(inst.getBBox().yMax() for inst in lower)
            report.figure("ring_rows_face", f"lower {'/'.join(sorted(faces[0]))}, upper {'/'.join(sorted(faces[1]))}")
            report.figure("ring_band_um", um(band))
            if faces != ({"north"}, {"south"}):
                report.fail("ring_banks", "the two rows of ring banks do not face each other")
            report.hold("ring_band_um", um(band), ring["band_min_um"], None, unit=" um")

        plain_channels = 0
        for index, first in enumerate(partitions):
            for second in partitions[index + 1:]:
                a, b = rect_of(first.getBBox()), rect_of(second.getBBox())
                if min(a[3], b[3]) > max(a[1], b[1]):
                    low, high = sorted((a, b), key=lambda box: box[0])
                    channel = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                elif min(a[2], b[2]) > max(a[0], b[0]):
                    low, high = sorted((a, b), key=lambda box: box[1])
                    channel = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                else:
                    continue
                width = min(channel[2] - channel[0], channel[3] - channel[1])
                if channel[2] <= channel[0] or channel[3] <= channel[1]:
                    report.fail("channels", f"{first.getName()} and {second.getName()} touch or overlap")
                    continue
                crossed = [other for other in partitions if other not in (first, second)
                           and overlap_area(rect_of(other.getBBox()), channel)]
                if crossed:
                    continue
                plain = not any(overlap_area(channel, other) for other in placeable + cell_boxes)
                kind = "plain" if plain else "placeable"
                report.figure(f"channel {first.getName()}-{second.getName()}", f"{um(width):.2f} um {kind}")
                if plain:
                    plain_channels += 1
                    report.hold(f"channel {first.getName()}-{second.getName()}", um(width), None,
                                level["max_plain_channel_um"], unit=" um")
        report.figure("plain_channels", plain_channels)
        if plain_channels != level["plain_channels"]:
            report.fail("channels", f"{plain_channels} plain channels, expected {level['plain_channels']}")

        notch = (die[0] + round(level["notch"]["x_from"] * (die[2] - die[0])),
                 die[1] + round(level["notch"]["y_from"] * (die[3] - die[1])), die[2], die[3])
        notch_rows = sum(1 for row in rows if overlap_area(row, notch))
        notch_cells = sum(1 for box in cell_boxes + [rect_of(inst.getBBox()) for inst in macros]
                          if overlap_area(box, notch))
        notch_core = slab_area(core_slabs, notch)
        routing_layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
        obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                      if rect_of(obstruction.getBBox())[:2] <= notch[:2]
                      and rect_of(obstruction.getBBox())[2] >= notch[2] and rect_of(obstruction.getBBox())[3] >= notch[3]}
        blocked = any(box[0] <= notch[0] and box[1] <= notch[1] and box[2] >= notch[2] and box[3] >= notch[3]
                      for box in hard_blockages)
        report.figure("notch_um", f"{um(notch[0]):.2f} {um(notch[1]):.2f} {um(notch[2]):.2f} {um(notch[3]):.2f}")
        report.figure("notch_rows", notch_rows)
        report.figure("notch_instances", notch_cells)
        report.figure("notch_core_area_um2", notch_core / dbu ** 2, 0)
        report.figure("notch_layers_obstructed", f"{len(obstructed)} of {len(routing_layers)}")
        if notch_rows or notch_cells or notch_core:
            report.fail("notch", f"{notch_rows} rows, {notch_cells} instances and "
                        f"{notch_core / dbu ** 2:.0f} um2 of core in the notch")
        if len(obstructed) != len(routing_layers) or not blocked:
            report.fail("notch", "the notch lacks a placement blockage or a routing obstruction on some layer")

    # ------------------------------------------------------------------------------
    # Pin sides
    # ------------------------------------------------------------------------------
    signal_ports = [bterm for bterm in block.getBTerms()
                    if bterm.getSigType() not in ("POWER", "GROUND")]
    report.figure("signal_ports", len(signal_ports))
    misplaced = []
    if arguments.level == "part" and level["pin_zone"]["edge"] != "north":
        raise CannotRun("only a pin zone on the north edge is checked")
    for bterm in signal_ports:
        name = plain_name(bterm.getName())
        boxes = [rect_of(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} has no pin shape")
            continue
        if arguments.level == "part":
            zone = level["pin_zone"]
            low, high = die[0] + zone["from_um"] * dbu, die[0] + zone["to_um"] * dbu
            inside = all(box[3] == die[3] and box[0] >= low and box[2] <= high for box in boxes)
            if not inside:
                misplaced.append(f"{name} at {um(boxes[0][0]):.2f} {um(boxes[0][1]):.2f} lies outside the zone")
            continue
        sides = [rule["side"] for rule in level["pin_sides"] if matches(name, rule["ports"])]
        if not sides:
            misplaced.append(f"{name} has no side in the targets")
            continue
        side = sides[0]
        for box in boxes:
            if side == "west":
                good = box[0] == die[0]
            elif side == "south":
                good = box[1] == die[1]
            else:
                good = box[2] == notch[0] and box[1] >= notch[1]
            if not good:
                misplaced.append(f"{name} at {um(box[0]):.2f} {um(box[1]):.2f} is not on the {side} edge")
    if arguments.level == "part":
        xs = [box.xMin() for bterm in signal_ports for pin in bterm.getBPins() for box in pin.getBoxes()]
        xs_high = [box.xMax() for bterm in signal_ports for pin in bterm.getBPins() for box in pin.getBoxes()]
        if xs:
            report.figure("pin_zone_used_um", f"{um(min(xs) - die[0]):.2f} to {um(max(xs_high) - die[0]):.2f} "
                          f"on the {level['pin_zone']['edge']} edge")
    report.figure("pins_misplaced", len(misplaced))
    for line in misplaced[:10]:
        report.fail("pin_sides", line)

    # ------------------------------------------------------------------------------
    # Routing layers and TopMetal2
    # ------------------------------------------------------------------------------
    lowest, highest = (tech.findLayer(name) for name in level["signal_layers"])
    top_metal2 = tech.findLayer("TopMetal2")
    if None in (lowest, highest, top_metal2):
        raise CannotRun("a layer named in the targets is not in the technology")
    source = "database"
    settings = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    if settings[1] <= 0:
        source = None
        for pattern in level["routing_settings"]:
            for path in sorted(glob.glob(pattern)):
                text = open(path).read()
                for found in re.finditer(r"^\s*set_routing_layers\b.*-signal\s+(\w+)-(\w+)", text, re.M):
                    settings = tuple(tech.findLayer(name).getRoutingLevel() for name in found.groups())
                    source = path
    if source is None:
        report.fail("routing_layers", "neither the database nor " + ", ".join(level["routing_settings"])
                    + " sets the signal routing layers")
    else:
        names = [tech.findRoutingLayer(value).getName() for value in settings]
        report.figure("signal_layers", f"{names[0]}-{names[1]} ({source})")
        if settings[0] < lowest.getRoutingLevel() or settings[1] > highest.getRoutingLevel():
            report.fail("routing_layers", f"signals may use {names[0]}-{names[1]}, beyond "
                        f"{lowest.getName()}-{highest.getName()}")
    clock_settings = (block.getMinLayerForClock(), block.getMaxLayerForClock())
    if clock_settings[1] > highest.getRoutingLevel():
        report.fail("routing_layers", f"clocks may use routing level {clock_settings[1]}")

    high_pins = [plain_name(bterm.getName()) for bterm in signal_ports for pin in bterm.getBPins()
                 for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > highest.getRoutingLevel()]
    report.figure("ports_above_signal_layers", len(high_pins))
    if high_pins:
        report.fail("routing_layers", f"{len(high_pins)} port shapes above {highest.getName()}, first {high_pins[0]}")

    wires_above = 0
    if routed:
        decoder = odb.dbWireDecoder()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            decoder.begin(net.getWire())
            operation = decoder.next()
            while operation != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > highest.getRoutingLevel():
                    wires_above += 1
                    break
                operation = decoder.next()
        report.figure("nets_wired_above_signal_layers", wires_above)
        if wires_above:
            report.fail("routing_layers", f"{wires_above} signal nets wired above {highest.getName()}")

    tm2_shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [item.getTechLayer() for item in box.getTechVia().getBoxes()] if box.isVia() and box.getTechVia() \
                    else [item.getTechLayer() for item in box.getBlockVia().getBoxes()] if box.isVia() \
                    else [box.getTechLayer()]
                tm2_shapes += sum(1 for layer in layers if layer == top_metal2)
    tm2_shapes += sum(1 for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
                      if box.getTechLayer() == top_metal2)
    report.figure("topmetal2_shapes", tm2_shapes)
    if tm2_shapes:
        report.fail("topmetal2", f"{tm2_shapes} supply or pin shapes on TopMetal2")

    # ------------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------------
    scan = level["scan"]
    first_stage = re.compile(kit["sync_first_stage"])
    scan_flops, plain_flops, spare_flops = [], [], set()
    for inst in block.getInsts():
        kind = netlist.kind(inst.getMaster())
        if kind in ("scan_flop", "flop") and plain_name(inst.getName()).startswith(spare_prefix):
            spare_flops.add(inst.getId())
        elif kind == "scan_flop":
            scan_flops.append(inst)
        elif kind == "flop":
            plain_flops.append(plain_name(inst.getName()))
    first_stages = [inst for inst in scan_flops if first_stage.search(plain_name(inst.getName()))]
    report.figure("scan_flops", len(scan_flops))
    report.figure("spare_flops_excluded", f"{len(spare_flops)}, held at tie cells for metal-only fixes")
    report.figure("flops_without_scan", len(plain_flops))
    report.figure("synchroniser_first_stages", len(first_stages))
    if plain_flops:
        report.fail("scan", f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    if not first_stages:
        report.fail("scan", "no synchroniser first stage matches the targets' pattern, so chain ends go unchecked")

    ports = {plain_name(bterm.getName()) for bterm in block.getBTerms()}
    scan_ins = sorted(name for name in ports if name.startswith("scan_in["))
    scan_outs = sorted(name for name in ports if name.startswith("scan_out["))
    report.figure("scan_chains", f"{len(scan_ins)} inputs, {len(scan_outs)} outputs")
    if len(scan_ins) != len(scan["chains"]) or len(scan_outs) != len(scan["chains"]):
        report.fail("scan", f"{len(scan_ins)} scan inputs and {len(scan_outs)} outputs, "
                    f"expected {len(scan['chains'])} chains")

    enable_port = "scan_en"
    chained = {}
    for expected in scan["chains"]:
        port = expected["port"]
        chain = netlist.trace_chain(port, level.get("partition_master"))
        label = f"chain_{port}"
        flops = chain["flops"]
        last = plain_name(flops[-1].getName()) if flops else "none"
        segments = " ".join(f"{inst}/{pin}" for inst, pin in chain["segments"])
        if chain["segments"] and not flops:
            report.figure(label, f"through {segments}, {chain['inversions']} inversions")
        else:
            report.figure(label, f"{len(flops)} flops, {chain['inversions']} inversions, last {last}"
                          + (f", through {segments}" if segments else ""))
        if chain["problem"]:
            report.fail(label, chain["problem"])
            continue
        if chain["end"] != f"scan_out[{port}]":
            report.fail(label, f"ends on {chain['end']}")
        wanted_segment = [(expected["partition"], f"scan_in[{expected['partition_port']}]")] \
            if "partition" in expected else []
        if chain["segments"] != wanted_segment:
            report.fail(label, f"passes through {segments or 'no partition'}, expected "
                        f"{' '.join(f'{a}/{b}' for a, b in wanted_segment) or 'no partition'}")
        if "partition" not in expected and not flops:
            report.fail(label, "holds no flop")
        if flops and first_stage.search(last):
            report.fail(label, f"ends on a synchroniser's first stage {last}")
        for inst in flops:
            if inst.getId() in spare_flops:
                report.fail(label, f"holds the spare flop {plain_name(inst.getName())}")
            if inst.getId() in chained:
                report.fail(label, f"{plain_name(inst.getName())} is also in chain {chained[inst.getId()]}")
            chained[inst.getId()] = port

        clocks = {}
        for inst in flops:
            root, _, problem = netlist.source(inst.findITerm(kit["scan_flop_pins"]["clock"]).getNet())
            clocks.setdefault(root or f"? ({problem})", []).append(plain_name(inst.getName()))
        for inst_name, _ in chain["segments"]:
            partition_clock = block.findInst(inst_name).findITerm(level["partition_clock_pin"])
            root, _, problem = netlist.source(partition_clock.getNet() if partition_clock else None)
            clocks.setdefault(root or f"? ({problem})", []).append(inst_name)
        if set(clocks) != {expected["clock"]}:
            found = ", ".join(f"{root} ({len(names)}, first {names[0]})" for root, names in clocks.items())
            report.fail(label, f"clocked by {found}, expected only {expected['clock']}")

        enables = {}
        for inst in flops:
            root, inversions, problem = netlist.source(inst.findITerm(kit["scan_flop_pins"]["scan_enable"]).getNet())
            key = root if root == enable_port and inversions % 2 == 0 else f"{root} {inversions} inversions {problem}"
            enables.setdefault(key, []).append(plain_name(inst.getName()))
        bad = {key: names for key, names in enables.items() if key != enable_port}
        for key, names in bad.items():
            report.fail(label, f"{len(names)} flops take their scan enable from {key}, first {names[0]}")

    missing = [plain_name(inst.getName()) for inst in scan_flops if inst.getId() not in chained]
    report.figure("scan_flops_chained", len(chained))
    if missing:
        report.fail("scan", f"{len(missing)} scan flops in no chain, first {missing[0]}")


checklib.run("check_floorplan", main)
