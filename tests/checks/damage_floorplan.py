# ==============================================================================
# damage_floorplan.py
# Copies of a placed database, each broken against one target
# ==============================================================================
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts/checks"))
import checklib  # noqa: E402

level, source, out_dir = sys.argv[1:4]
liberty = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
os.makedirs(out_dir, exist_ok=True)
keep = []


def load():
    tech = Tech()
    tech.readLiberty(liberty)
    design = Design(tech)
    design.readDb(source)
    keep.append((tech, design))
    return design, design.getBlock()


def find_flop(block, test):
    for inst in block.getInsts():
        if inst.findITerm("SCD") is not None and test(inst):
            return inst
    raise RuntimeError("no flop matches")


def driver_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()][0]


def scan_predecessor_net(inst):
    return inst.findITerm("SCD").getNet()


def move_pin(block, name, x, y):
    bterm = block.findBTerm(name)
    for pin in bterm.getBPins():
        box = pin.getBoxes()[0]
        width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
        layer = box.getTechLayer()
        odb.dbBPin.destroy(pin)
        new_pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(new_pin, layer, x, y, x + width, y + height)
        new_pin.setPlacementStatus("PLACED")
        return


# ------------------------------------------------------------------------------
# Damages for both levels
# ------------------------------------------------------------------------------
def cell_in_keepout(design, block):
    sram = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")][0]
    box = sram.getBBox()
    cell = find_flop(block, lambda inst: inst.getPlacementStatus() == "PLACED")
    cell.setLocation(box.xMin() + 20000, box.yMax() + 1000)
    return "keepout"


def topmetal2_strap(design, block):
    tech = block.getTech()
    vdd = block.findNet("VDD")
    swire = odb.dbSWire.create(vdd, "ROUTED")
    odb.dbSBox.create(swire, tech.findLayer("TopMetal2"), 10000, 10000, 200000, 14000, "STRIPE")
    return "topmetal2"


def routing_above_metal5(design, block):
    block.setMaxRoutingLayer(block.getTech().findLayer("TopMetal2").getRoutingLevel())
    return "routing_layers"


def signal_wire_on_topmetal2(design, block):
    net = [net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None][0]
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(block.getTech().findLayer("TopMetal2"), "ROUTED")
    encoder.addPoint(50000, 50000)
    encoder.addPoint(90000, 50000)
    encoder.end()
    return "routing_layers: 1 signal nets wired above"


def chain_cut(design, block):
    flop = find_flop(block, lambda inst: "first_stage" not in inst.getName() and not inst.isDoNotTouch())
    dangling = odb.dbNet.create(block, "damage_dangling")
    scan_data = flop.findITerm("SCD")
    scan_data.disconnect()
    scan_data.connect(dangling)
    return "scan"


def chain_ends_on_first_stage(design, block):
    # ... P -> F -> S ... L -> scan_out becomes ... P -> S ... L -> F -> scan_out
    first = find_flop(block, lambda inst: "first_stage$" in inst.getName().replace("\\", ""))
    previous_net = scan_predecessor_net(first)
    first_q = first.findITerm("Q").getNet()
    follower = [iterm for iterm in first_q.getITerms() if iterm.getMTerm().getName() == "SCD"][0]
    port = [bterm for bterm in block.getBTerms()
            if bterm.getName() == "scan_out[1]" or bterm.getName() == "scan_out[9]"][-1]
    driver = driver_of(port.getNet()).getInst()
    follower.disconnect()
    follower.connect(previous_net)
    if driver.findITerm("SCD") is None:
        # An output buffer sits between the last flop and the port
        buffer_input = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()][0]
        first.findITerm("SCD").disconnect()
        first.findITerm("SCD").connect(buffer_input.getNet())
        buffer_input.disconnect()
        buffer_input.connect(first_q)
    else:
        first.findITerm("SCD").disconnect()
        first.findITerm("SCD").connect(port.getNet())
        port.disconnect()
        port.connect(first_q)
    return f"chain_{port.getName()[9:-1]}"


def spare_on_chain(design, block):
    # ... P -> F ... becomes ... P -> spare -> F ...
    prefix = checklib.load_targets()["spares"]["prefix"]
    spare = find_flop(block, lambda inst: inst.getName().startswith(prefix))
    flop = find_flop(block, lambda inst: not inst.getName().startswith(prefix) and "first_stage" not in inst.getName()
                     and inst.findITerm("SCD").getNet() is not None)
    previous_net = scan_predecessor_net(flop)
    # Spares and their tie nets are do-not-touch, which blocks every edit
    spare.setDoNotTouch(False)
    spare.findITerm("SCD").getNet().setDoNotTouch(False)
    spare.findITerm("SCD").disconnect()
    spare.findITerm("SCD").connect(previous_net)
    spare_output = odb.dbNet.create(block, "damage_spare_output")
    spare.findITerm("Q").connect(spare_output)
    flop.findITerm("SCD").disconnect()
    flop.findITerm("SCD").connect(spare_output)
    return "chain_[0-9]*: holds the spare flop"


# ------------------------------------------------------------------------------
# Partition damages
# ------------------------------------------------------------------------------
def fewer_cells(design, block):
    # Do-not-touch cells (the spares) cannot be destroyed
    for inst in list(block.getInsts()):
        if inst.getMaster().getName() in ("sg13g2_nand2_1", "sg13g2_nand3_1") and not inst.isDoNotTouch():
            odb.dbInst.destroy(inst)
    return "utilization_pct"


def map_flipped(design, block):
    sram = [inst for inst in block.getInsts() if "512x64" in inst.getMaster().getName()][0]
    location = sram.getLocation()
    sram.setPlacementStatus("PLACED")
    sram.setOrient("MX")
    sram.setLocation(*location)
    return "macro_orientation"


def pin_off_zone(design, block):
    move_pin(block, "ld_data[0]", 600000, 0)
    return "pin_sides"


# ------------------------------------------------------------------------------
# Top damages
# ------------------------------------------------------------------------------
def partition_turned(design, block):
    inst = block.findInst("u_part2")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    return "macro_orientation"


def wide_channel(design, block):
    inst = block.findInst("u_part3")
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + 10080, y)
    return "channel u_part2-u_part3"


def cell_in_notch(design, block):
    die = block.getDieArea()
    cell = find_flop(block, lambda inst: inst.getPlacementStatus() == "PLACED")
    cell.setLocation(die.xMax() - 200000, die.yMax() - 200000)
    return "notch"


def link_pin_west(design, block):
    move_pin(block, "det_valid", 0, 300000)
    return "pin_sides"


def mixed_clock(design, block):
    core = block.findNet("core_clk")
    flop = None
    for inst in block.getInsts():
        clock = inst.findITerm("CLK")
        if inst.findITerm("SCD") is not None and clock.getNet() is not None and clock.getNet() == core \
                and not inst.isDoNotTouch():
            flop = inst
            break
    clock = flop.findITerm("CLK")
    clock.disconnect()
    clock.connect(block.findNet("apb_pclk"))
    return "chain_"


def partition_chains_swapped(design, block):
    first = block.findInst("u_part0").findITerm("scan_in[0]")
    second = block.findInst("u_part1").findITerm("scan_in[0]")
    first_net, second_net = first.getNet(), second.getNet()
    first.disconnect()
    second.disconnect()
    first.connect(second_net)
    second.connect(first_net)
    return "chain_0"


damages = {
    "part": [fewer_cells, cell_in_keepout, map_flipped, pin_off_zone, routing_above_metal5,
             signal_wire_on_topmetal2, topmetal2_strap, chain_cut, chain_ends_on_first_stage, spare_on_chain],
    "top": [partition_turned, wide_channel, cell_in_notch, cell_in_keepout, link_pin_west,
            routing_above_metal5, topmetal2_strap, mixed_clock, partition_chains_swapped,
            chain_ends_on_first_stage],
}[level]

with open(os.path.join(out_dir, "expected.txt"), "w") as expected:
    for damage in damages:
        design, block = load()
        miss = damage(design, block)
        path = os.path.join(out_dir, f"{damage.__name__}.odb")
        design.writeDb(path)
        expected.write(f"{damage.__name__} {miss}\n")
        print(f"wrote {path}: expect FAIL {miss}")
