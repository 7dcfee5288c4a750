# ==============================================================================
# metal_eco_route.py
# Routes a metal-only change with every other net held
# ==============================================================================

# Trial stage of run R30, not yet in the flow. The detailed router of an
# incremental run also rips up and reroutes neighbours of the changed nets,
# on any layer, Metal5 included (run R30).
# Here every net with a shape above Metal3 is held: its wire is taken off
# the net and its shapes stand in as special wires, which neither router
# moves. The touched nets are then routed on Metal2 and Metal3 alone, other
# nets of those layers give way where needed, and the held wires go back
# onto their nets unchanged.
import os
import sys

import odb
from openroad import Design, Tech

top_build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)


def stop(message):
    print(f"metal_eco_route: {message}")
    sys.exit(1)


# A Tcl error stops the stage; the interpreter only prints it
def run(command):
    if design.evalTclString(f"catch {{{command}}} stage_result") != "0":
        stop(f"{command}: {design.evalTclString('set stage_result')}")
    return design.evalTclString("set stage_result")


# The -threads option reaches the Tcl stages but not this Python session's
# routers, which otherwise run on one thread
run(f"set_thread_count {os.environ['TOP_THREADS']}")
run("source flow/top/load.tcl")
run("source flow/common/eco.tcl")
run("read_physical_views")
run(f"read_stage {top_build}/metal_eco_edit.odb 1")
block = design.getBlock()

with open(f"{top_build}/metal_eco_nets.txt") as handle:
    touched = {line.strip() for line in handle if line.strip()}
for name in touched:
    net = block.findNet(name)
    if net is None:
        stop(f"no net {name}")
    if net.getWire() is not None:
        stop(f"touched net {name} still has its wire")
    net.clearGuides()


# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# Each path segment stands in as a rectangle of the wire's width, the
# layer's unless a RULE entry of the path gives its non-default one, ended at
# its points or at a point's own extension. With half a width added at each
# end, as DEF reads a wire, the stand-ins gave 2,936 spacing violations
# against the free nets after one pass of the router, and 87 without (run
# R30). The decoder's getRule is read only after a RULE entry, since it
# crashes on a path without one.
patches = 0


# The Python binding's getRect gives no patch's offsets, so the patches
# (opcode 14, four operands relative to the last point) are read from the
# wire's raw data, in the decoder's order
WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14


def patch_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return offsets


def hold(net, wire):
    global patches
    rects = patch_offsets(wire)
    special = odb.dbSWire.create(net, "ROUTED")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, half, point, point_extension = None, 0, None, 0
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            half = layer.getWidth() // 2
            point = None
        elif operation == odb.dbWireDecoder.RULE:
            half = decoder.getRule().getWidth() // 2
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if operation == odb.dbWireDecoder.POINT_EXT:
                *new, extension = decoder.getPoint_ext()
            else:
                new, extension = decoder.getPoint(), 0
            if point is not None:
                start, end = (point, new) if (point[0], point[1]) <= (new[0], new[1]) else (new, point)
                start_extension, end_extension = ((point_extension, extension) if start is point
                                                  else (extension, point_extension))
                if start[1] == end[1]:
                    box = (start[0] - start_extension, start[1] - half, end[0] + end_extension, end[1] + half)
                else:
                    box = (start[0] - half, start[1] - start_extension, end[0] + half, end[1] + end_extension)
                odb.dbSBox.create(special, layer, *box, "NONE")
            point, point_extension = new, extension
        elif operation == odb.dbWireDecoder.TECH_VIA:
            odb.dbSBox.create(special, decoder.getTechVia(), point[0], point[1], "NONE")
            layer = decoder.getLayer() or layer
        elif operation == odb.dbWireDecoder.VIA:
            odb.dbSBox.create(special, decoder.getVia(), point[0], point[1], "NONE")
            layer = decoder.getLayer() or layer
        elif operation == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = rects.pop(0)
            odb.dbSBox.create(special, layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, "NONE")
            patches += 1
    wire.detach()
    net.setSpecial()
    # The router reads every net's guides; the held nets' old guides are
    # only router input and reach Metal5
    net.clearGuides()


# Only nets with a shape above Metal3 are held. The others stay routed as
# they are, may be ripped up and routed again on Metal2 and Metal3 where the
# touched nets need room, and get new guides in that range.
metal3_level = block.getDb().getTech().findLayer("Metal3").getRoutingLevel()


def above_metal3(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            return False
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            if decoder.getLayer().getRoutingLevel() > metal3_level:
                return True
        elif operation == odb.dbWireDecoder.TECH_VIA:
            if decoder.getTechVia().getTopLayer().getRoutingLevel() > metal3_level:
                return True
        elif operation == odb.dbWireDecoder.VIA:
            if decoder.getVia().getTopLayer().getRoutingLevel() > metal3_level:
                return True


held, free = [], 0
for net in block.getNets():
    if net.getName() in touched or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if above_metal3(wire):
        hold(net, wire)
        held.append((net, wire))
    else:
        net.clearGuides()
        free += 1
print(f"metal_eco_route: {len(held)} nets held with {patches} patches, {free} nets on Metal1 to Metal3 free, "
      f"{len(touched)} to route")

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
run("set_global_routing_layer_adjustment Metal2 0.50")
run("set_global_routing_layer_adjustment Metal3 0.35")
run("source flow/rules/clock_layers.tcl")
run("set_routing_layers -signal Metal2-Metal3 -clock Metal4-Metal5")
run("global_route -allow_congestion")

# The global router gives a partition pin on Metal2 access from Metal4 at
# the partition's edge, which the detailed router then refuses (DRT-0155):
# such guides move down to Metal3, where release 1.3's route of that net ran
metal3 = block.getDb().getTech().findLayer("Metal3")
lowered = 0
for name in sorted(touched):
    net = block.findNet(name)
    for guide in list(net.getGuides()):
        if guide.getLayer().getRoutingLevel() > metal3.getRoutingLevel():
            odb.dbGuide.create(net, metal3, guide.getViaLayer(), guide.getBox(), guide.isCongested())
            odb.dbGuide.destroy(guide)
            lowered += 1
print(f"metal_eco_route: {lowered} guides above Metal3 lowered")
drc_count = int(run(f"route_with_reserved_tracks {top_build}/reports/metal_eco_drc.rpt"))

# ------------------------------------------------------------------------------
# Held wires back
# ------------------------------------------------------------------------------
for net, wire in held:
    for special in list(net.getSWires()):
        odb.dbSWire.destroy(special)
    net.clearSpecial()
    wire.attach(net)
# Every net with two pins or more has a wire again, the ones that gave way too
unrouted = sorted(net.getName() for net in block.getNets()
                  if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial() and net.getWire() is None
                  and len(net.getITerms()) + len(net.getBTerms()) > 1)
antenna_nets = int(run(f"check_antennas -report_file {top_build}/reports/metal_eco_antenna.rpt"))

with open(f"{top_build}/reports/metal_eco_edit.rpt") as edit:
    lines = edit.read()
with open(f"{top_build}/reports/metal_eco.rpt", "w") as report:
    report.write(lines)
    report.write(f"nets held                  {len(held)}\n")
    report.write(f"nets free on Metal1 to 3   {free}\n")
    report.write(f"guides lowered to Metal3   {lowered}\n")
    report.write(f"routing violations         {drc_count}\n")
    report.write(f"nets left unrouted         {len(unrouted)}\n")
    report.write(f"antenna nets               {antenna_nets}\n")

if drc_count or unrouted or antenna_nets:
    run(f"write_db {top_build}/metal_eco.failed.odb")
    stop(f"{drc_count} routing violations, {len(unrouted)} nets unrouted ({', '.join(unrouted[:5])}), "
         f"{antenna_nets} antenna nets")
run("global_connect")
run(f"write_db {top_build}/metal_eco.odb")
