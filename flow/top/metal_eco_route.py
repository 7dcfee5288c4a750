# ==============================================================================
# metal_eco_route.py
# Routes a metal-only change with every other net held
# ==============================================================================

# The detailed router of an incremental run also rips up and reroutes the
# neighbours of the changed nets, on any layer, Metal5 included (run R30).
# So the change is routed in a scratch database read from the edited top's
# DEF, in which every net but the free ones is a special net whose shapes
# are special wires. Neither router moves a special net. The free nets'
# new wires are then copied into the edited database, whose other wires
# were never taken off.
#
# Free nets are the touched nets of the patch and, round by round, the held
# nets that the detailed router finds in a violation with a free net, where
# those lie on Metal1 to Metal3 alone. A violation with a net above Metal3
# stops the stage.
import os
import re
import subprocess
import sys

import odb

top_build = os.environ["TOP_BUILD"]
threads = os.environ["TOP_THREADS"]
scratch_dir = f"{top_build}/metal_eco_scratch"
rounds_limit = 4


def stop(message):
    print(f"metal_eco_route: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Scratch session: one routing round
# ------------------------------------------------------------------------------
def route_scratch(round_dir):
    from openroad import Design, Tech

    # The Tech object must outlive the Design, or the first command crashes
    tech = Tech()
    design = Design(tech)

    # A Tcl error stops the round; the interpreter only prints it
    def run(command):
        if design.evalTclString(f"catch {{{command}}} stage_result") != "0":
            stop(f"{command}: {design.evalTclString('set stage_result')}")
        return design.evalTclString("set stage_result")

    run(f"set_thread_count {threads}")
    # The edited database's own technology and libraries, as LEF
    run(f"read_lef {round_dir}/tech.lef")
    with open(f"{round_dir}/libraries.txt") as handle:
        for path in handle.read().split():
            run(f"read_lef {path}")
    run(f"read_def {round_dir}/held.def")
    block = design.getBlock()
    with open(f"{round_dir}/free.txt") as handle:
        free = [line.strip() for line in handle if line.strip()]
    for name in free:
        net = block.findNet(name)
        if net is None or net.isSpecial():
            stop(f"free net {name} missing or special in the scratch database")
    with open(f"{round_dir}/kept.txt") as handle:
        kept = handle.read().split()
    for name in kept:
        if block.findNet(name) is None or block.findNet(name + HELD_SUFFIX) is None:
            stop(f"kept net {name} or its old wire missing in the scratch database")

    # The routed nets stay on Metal2 and Metal3, so that Metal4 and above keep
    # every shape. A kept net reaches its tap there, so no routed net needs a
    # partition pin on Metal4.
    run("set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3")
    run("set_global_routing_layer_adjustment Metal2 0.50")
    run("set_global_routing_layer_adjustment Metal3 0.35")
    run("global_route -allow_congestion")


    # The reserved Metal4 tracks are router obstructions for this route only
    existing = set(obstruction.getId() for obstruction in block.getObstructions())
    run("source flow/rules/reserved_obstructions.tcl")
    run(f"detailed_route -output_drc {round_dir}/drc.rpt -verbose 1")
    drc_count = run("drt::detailed_route_num_drvs")
    for obstruction in list(block.getObstructions()):
        if obstruction.getId() not in existing:
            odb.dbObstruction.destroy(obstruction)
    run(f"write_db {round_dir}/routed.odb")
    with open(f"{round_dir}/drc_count.txt", "w") as handle:
        handle.write(f"{drc_count}\n")


# ------------------------------------------------------------------------------
# Held-net DEF
# ------------------------------------------------------------------------------
# The path iterator gives no patch (RECT), which the router adds beside
# vias and pins, so the patches are decoded apart: each lies on the path's
# layer, offset from the last point, with its offsets read from the raw data
# since the Python binding's getRect gives none (runs R30 and R31).
WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14


def patch_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return offsets


def wire_patches(wire):
    offsets = patch_offsets(wire)
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, point = None, None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif operation == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif operation == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif operation in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = decoder.getLayer() or layer
        elif operation == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = offsets.pop(0)
            patches.append((layer.getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if offsets:
        stop(f"net {wire.getNet().getName()}: {len(offsets)} patches not decoded")
    return patches


def wire_shapes(wire):
    """Segments and patches as (layer, box), vias as (via name, layer, x, y)."""
    rects, vias = [], []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                vias.append((via.getName(), via.getBottomLayer().getName(), shape.point.getX(),
                             shape.point.getY()))
            else:
                rects.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rects + wire_patches(wire), vias


def metal_levels(wire, block):
    rects, vias = wire_shapes(wire)
    tech = block.getDb().getTech()
    levels = {tech.findLayer(layer).getRoutingLevel() for layer, *_ in rects}
    for name, *_ in vias:
        via = tech.findVia(name) or block.findVia(name)
        levels.add(via.getTopLayer().getRoutingLevel())
    return levels


def net_entries(lines):
    """Yields (start, end) line indices of each entry of a NETS section."""
    start = None
    for index, line in enumerate(lines):
        if start is None and line.lstrip().startswith("- "):
            start = index
        if start is not None and line.rstrip().endswith(";"):
            yield start, index + 1
            start = None


# The entry's name, connections, USE and SOURCE stay; its wiring and
# non-default rule go. Any other option stops the stage.
def entry_head(tokens):
    head, index = tokens[:2], 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        head += tokens[index:close + 1]
        index = close + 1
    options = []
    while index < len(tokens):
        if tokens[index] == ";":
            break
        if tokens[index] != "+":
            stop(f"net {tokens[1]}: unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        following = index + 2
        while following < len(tokens) and tokens[following] not in ("+", ";"):
            following += 1
        if keyword in ("USE", "SOURCE"):
            options += tokens[index:following]
        elif keyword not in ("ROUTED", "FIXED", "COVER", "NONDEFAULTRULE"):
            stop(f"net {tokens[1]}: option {keyword} is not converted")
        index = following
    return head, options


def plain(name):
    return name.replace("\\", "")


def special_wiring(wire, leave=None):
    rects, vias = wire_shapes(wire)
    if leave is not None:
        rects.remove(leave)
    text = [f"      + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
    if vias:
        statements = [f"{layer} 0 ( {x} {y} ) {name}" for name, layer, x, y in vias]
        text.append("      + ROUTED " + "\n        NEW ".join(statements))
    return text


# Free nets stay regular without wires. A kept net is regular with only its
# new pins and a tap: one Metal2 or Metal3 segment of its old wire, near the
# new pins, as a block pin of the scratch database. The rest of its old wire
# is a special net of its own (HELD_SUFFIX), so that the routers keep the
# new branch a spacing away from it as from another net's. As a special wire
# of the same net the old wire was no obstacle to the detailed router, and the
# merged wire broke same-net spacing rules beside an old pin (run R31). The
# global router also skips a net that has special wires.
HELD_SUFFIX = "__metal_eco_held"
TAP_LENGTH = 2000


def write_held_def(edit_def, held_def, block, free, kept):
    with open(edit_def) as handle:
        lines = handle.read().split("\n")
    nets_start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    nets_end = lines.index("END NETS", nets_start)
    specials_start = next(i for i, line in enumerate(lines) if re.match(r"^SPECIALNETS \d+ ;", line))
    specials_end = lines.index("END SPECIALNETS", specials_start)

    # DEF escapes the hierarchy divider that the database's names hold plain
    nets = {plain(net.getName()): net for net in block.getNets()}
    regular, special, taps = [], [], []
    for start, end in net_entries(lines[nets_start + 1:nets_end]):
        entry = lines[nets_start + 1 + start:nets_start + 1 + end]
        tokens = " ".join(entry).split()
        net = nets.get(plain(tokens[1]))
        if net is None:
            stop(f"DEF net {tokens[1]} not in the database")
        head, options = entry_head(tokens)
        wire = net.getWire()
        if net.getName() in kept:
            pins, tap = kept[net.getName()]
            connections = [head[index:index + 4] for index in range(2, len(head), 4)]
            chosen = [c for c in connections if (plain(c[1]), plain(c[2])) in pins]
            if len(chosen) != len(pins):
                stop(f"net {net.getName()}: {len(chosen)} of {len(pins)} new pins found in the DEF")
            tap_name = f"metal_eco_tap_{len(taps)}"
            layer, x1, y1, x2, y2 = tap
            taps.append(f"    - {tap_name} + NET {tokens[1]} + DIRECTION INOUT + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER {layer} ( 0 0 ) ( {x2 - x1} {y2 - y1} )\n"
                        f"        + FIXED ( {x1} {y1} ) N ;")
            regular.append("    " + " ".join(head[:2] + sum(chosen, []) + ["(", "PIN", tap_name, ")"] + options)
                           + " ;")
            special.append("\n".join([f"    - {tokens[1]}{HELD_SUFFIX}"] + special_wiring(wire, tap) + ["      ;"]))
        elif net.getName() in free or wire is None:
            regular.append("    " + " ".join(head + options) + " ;")
        else:
            special.append("\n".join(["    " + " ".join(head)] + special_wiring(wire)
                                     + ["      " + " ".join(options) + " ;"]))

    pins_start = next(i for i, line in enumerate(lines) if re.match(r"^PINS \d+ ;", line))
    pins_end = lines.index("END PINS", pins_start)
    pin_count = int(re.match(r"^PINS (\d+) ;", lines[pins_start]).group(1))
    count = int(re.match(r"^SPECIALNETS (\d+) ;", lines[specials_start]).group(1))
    sections = {
        pins_start: ([f"PINS {pin_count + len(taps)} ;"] + lines[pins_start + 1:pins_end] + taps + ["END PINS"],
                     pins_end + 1),
        nets_start: ([f"NETS {len(regular)} ;"] + regular + ["END NETS"], nets_end + 1),
        specials_start: ([f"SPECIALNETS {count + len(special)} ;"] + lines[specials_start + 1:specials_end]
                         + special + ["END SPECIALNETS"], specials_end + 1),
    }
    out, index = [], 0
    for start in sorted(sections):
        text, end = sections[start]
        out += lines[index:start] + text
        index = end
    out += lines[index:]
    with open(held_def, "w") as handle:
        handle.write("\n".join(out))
    return len(special)


# ------------------------------------------------------------------------------
# Violations: the held nets beside the free ones
# ------------------------------------------------------------------------------
def violation_nets(report):
    nets = set()
    with open(report) as handle:
        for line in handle:
            if "srcs:" in line:
                nets.update(re.findall(r"net:(\S+)", line))
    return nets


# ------------------------------------------------------------------------------
# Copy of the free nets' wires
# ------------------------------------------------------------------------------
# The wire is rebuilt through the encoder, with each via found by name in
# the target and the patches read from the raw data (wire_patches)
def copy_wire(source, net, block):
    tech = block.getDb().getTech()
    rects = patch_offsets(source)
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire.create(net))
    else:
        encoder.append(net.getWire())
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}

    def layer_of():
        return tech.findLayer(decoder.getLayer().getName())

    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation == odb.dbWireDecoder.PATH:
            if decoder.peek() == odb.dbWireDecoder.RULE:
                stop(f"net {net.getName()}: a free net with a non-default rule")
            encoder.newPath(layer_of(), decoder.getWireType())
        elif operation == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif operation == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer_of(), decoder.getWireType())
        elif operation == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer_of(),
                                       decoder.getWireType())
        elif operation == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif operation == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif operation == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif operation == odb.dbWireDecoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                stop(f"net {net.getName()}: via {decoder.getVia().getName()} not in the target")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif operation == odb.dbWireDecoder.RECT:
            encoder.addRect(*rects.pop(0))
        elif operation in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            continue
        else:
            stop(f"net {net.getName()}: wire opcode {operation} not copied")
    encoder.end()


# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
def main():
    edit = odb.dbDatabase.create()
    odb.read_db(edit, f"{top_build}/metal_eco_edit.odb")
    block = edit.getChip().getBlock()
    metal3_level = edit.getTech().findLayer("Metal3").getRoutingLevel()

    def above_metal3(net):
        return net.getWire() is not None and max(metal_levels(net.getWire(), block)) > metal3_level

    # Touched nets and the pins that they gained in the patch
    with open(f"{top_build}/metal_eco_nets.txt") as handle:
        changes = dict(line.split() for line in handle if line.strip())
    gained = {}
    with open(f"{top_build}/metal_eco_pins.txt") as handle:
        for line in handle:
            if not line.strip():
                continue
            net_name, inst_name, pin = line.rstrip("\n").split("\t")
            iterm = block.findInst(inst_name).findITerm(pin)
            if iterm.getNet() is not None and iterm.getNet().getName() == net_name:
                gained.setdefault(net_name, set()).add((plain(inst_name), pin))

    # A net that only gained pins and reaches above Metal3 keeps its wire and
    # gets a branch to its Metal2 or Metal3 segment nearest the new pins.
    # Every other touched net is routed again whole.
    kept = {}
    for name, change in changes.items():
        net = block.findNet(name)
        if net is None:
            stop(f"touched net {name} missing")
        if change != "gained" or not above_metal3(net):
            continue
        new = gained[name]
        points = [iterm.getBBox() for iterm in net.getITerms()
                  if (plain(iterm.getInst().getName()), iterm.getMTerm().getName()) in new]
        centre_x = sum((box.xMin() + box.xMax()) // 2 for box in points) // len(points)
        centre_y = sum((box.yMin() + box.yMax()) // 2 for box in points) // len(points)
        rects, _ = wire_shapes(net.getWire())
        segments = [(abs((x1 + x2) // 2 - centre_x) + abs((y1 + y2) // 2 - centre_y), (layer, x1, y1, x2, y2))
                    for layer, x1, y1, x2, y2 in rects
                    if layer in ("Metal2", "Metal3") and max(x2 - x1, y2 - y1) >= TAP_LENGTH]
        if not segments:
            stop(f"net {name}: no Metal2 or Metal3 segment of {TAP_LENGTH} dbu or more to tap")
        kept[name] = (new, min(segments)[1])
    lost_high = sorted(name for name, change in changes.items() if name not in kept
                       and above_metal3(block.findNet(name)))
    free = set(changes) - set(kept)
    for name in free:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)

    report_lines = [f"nets kept with branches      {len(kept)}"]
    report_lines += [f"  {name}" for name in sorted(kept)]
    report_lines += [f"touched nets above Metal3 routed again whole {len(lost_high)}"]
    report_lines += [f"  {name}" for name in lost_high]
    freed = []
    for round_number in range(1, rounds_limit + 1):
        round_dir = f"{scratch_dir}/round{round_number}"
        os.makedirs(round_dir, exist_ok=True)
        held = write_held_def(f"{top_build}/metal_eco_edit.def", f"{round_dir}/held.def", block, free, kept)
        odb.write_tech_lef(edit.getTech(), f"{round_dir}/tech.lef")
        libraries = []
        for index, library in enumerate(edit.getLibs()):
            libraries.append(f"{round_dir}/library{index}.lef")
            odb.write_lef(library, libraries[-1])
        with open(f"{round_dir}/libraries.txt", "w") as handle:
            handle.write("\n".join(libraries) + "\n")
        with open(f"{round_dir}/free.txt", "w") as handle:
            handle.write("\n".join(sorted(free)) + "\n")
        with open(f"{round_dir}/kept.txt", "w") as handle:
            handle.write("\n".join(sorted(kept)) + "\n")
        log = f"{round_dir}/route.log"
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", threads,
                                     "flow/top/metal_eco_route.py"],
                                    env=dict(os.environ, METAL_ECO_ROUND=round_dir),
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        if status:
            stop(f"round {round_number}: scratch routing failed, see {log}")
        with open(f"{round_dir}/drc_count.txt") as handle:
            drc_count = int(handle.read())
        beside = (violation_nets(f"{round_dir}/drc.rpt") - free - set(kept)
                  - {name + HELD_SUFFIX for name in kept})
        high = sorted(name for name in beside if block.findNet(name) is None or above_metal3(block.findNet(name)))
        low = sorted(beside - set(high))
        report_lines.append(f"round {round_number}: {held} nets held, {len(free)} free, {drc_count} violations, "
                            f"{len(low)} held nets on Metal1 to Metal3 and {len(high)} above beside them")
        print(f"metal_eco_route: {report_lines[-1]}")
        if drc_count == 0:
            break
        if high:
            stop(f"round {round_number}: violations beside nets above Metal3: {', '.join(high[:10])}")
        if not low:
            stop(f"round {round_number}: {drc_count} violations among the routed nets alone")
        for name in low:
            odb.dbWire_destroy(block.findNet(name).getWire())
        free.update(low)
        freed += low
    else:
        stop(f"{drc_count} violations after {rounds_limit} rounds")

    # The routed nets' wires, or a kept net's branches, into the edited database
    routed = odb.dbDatabase.create()
    odb.read_db(routed, f"{round_dir}/routed.odb")
    scratch_block = routed.getChip().getBlock()
    above = []
    for name in sorted(free | set(kept)):
        source = scratch_block.findNet(name).getWire()
        net = block.findNet(name)
        if source is None:
            if name in kept or len(net.getITerms()) + len(net.getBTerms()) > 1:
                stop(f"net {name} has no route in the scratch database")
            continue
        if max(metal_levels(source, scratch_block)) > metal3_level:
            above.append(name)
        copy_wire(source, net, block)
    odb.write_db(edit, f"{top_build}/metal_eco_routed.odb")

    with open(f"{top_build}/reports/metal_eco_route.rpt", "w") as report:
        report.write("\n".join(report_lines) + "\n")
        report.write(f"nets freed beside them       {len(freed)}\n")
        report.write("".join(f"  {name}\n" for name in freed))
        report.write(f"routed nets above Metal3     {len(above)}\n")
        report.write("".join(f"  {name}\n" for name in above))


if __name__ == "__main__":
    if "METAL_ECO_ROUND" in os.environ:
        route_scratch(os.environ["METAL_ECO_ROUND"])
    else:
        main()
