# ==============================================================================
# damage_spares.py
# Copies of a database with one spare fault each
# ==============================================================================
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts/checks"))
import checklib  # noqa: E402

source, out_dir = sys.argv[1:3]
spares = checklib.load_targets()["spares"]
pattern = re.compile(re.escape(spares["prefix"]) + r"(\d{3})_(\w+)")
os.makedirs(out_dir, exist_ok=True)


def load():
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    return database, database.getChip().getBlock()


def groups(block):
    # The insertion marks spares and their tie nets do-not-touch, which blocks every edit
    found = {}
    for inst in block.getInsts():
        name = pattern.fullmatch(checklib.plain_name(inst.getName()))
        if name:
            inst.setDoNotTouch(False)
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    iterm.getNet().setDoNotTouch(False)
            found.setdefault(name.group(1), {})[name.group(2)] = inst
    if not found:
        raise RuntimeError(f"{source} holds no spare group")
    return found


# ------------------------------------------------------------------------------
# Damages: each names the miss that must be reported and any used list
# ------------------------------------------------------------------------------
def input_floating(block):
    members = groups(block)[min(groups(block))]
    inst = members["nand"]
    inst.findITerm("A").disconnect()
    return "spare_inputs"


def group_removed(block):
    members = groups(block)[max(groups(block))]
    for role in spares["ties"]:
        net = [iterm for iterm in members[role].getITerms() if iterm.isOutputSignal()][0].getNet()
        if net is not None:
            odb.dbNet.destroy(net)
    for inst in members.values():
        odb.dbInst.destroy(inst)
    return "fixed_list"


def unlock(net):
    net.setDoNotTouch(False)
    return net


def functional_load(block):
    """Input A of a functional NAND on a net that a functional cell drives."""
    for inst in block.getInsts():
        if inst.getMaster().getName() != "sg13g2_nand2_1" or pattern.fullmatch(checklib.plain_name(inst.getName())):
            continue
        net = inst.findITerm("A").getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) == 1 and not pattern.fullmatch(checklib.plain_name(drivers[0].getInst().getName())):
            return inst.findITerm("A")
    raise RuntimeError(f"{source} has no functional NAND input to move")


def write_used(name, instances):
    path = os.path.join(out_dir, f"{name}.tsv")
    with open(path, "w") as handle:
        handle.write("instance\tfunction\n")
        for instance, function in instances:
            handle.write(f"{checklib.plain_name(instance.getName())}\t{function}\n")
    return f"{name}.tsv"


def buffer_inserted(block):
    # A spare buffer put in front of one functional load, as a fix would
    buffer = groups(block)[min(groups(block))]["buffer"]
    load = functional_load(block)
    source_net = unlock(load.getNet())
    buffer.findITerm("A").disconnect()
    buffer.findITerm("A").connect(source_net)
    output = odb.dbNet.create(block, "damage_spare_buffer_output")
    buffer.findITerm("X").connect(output)
    load.disconnect()
    load.connect(output)
    write_used("used_buffer", [(buffer, "buffer in front of a NAND input")])
    return "spare_outputs"


def used_flop_gated(block):
    # A used flop still needs the ungated clock: listing it exempts only its data pins
    flop = groups(block)[max(groups(block))]["flop"]
    gates = checklib.load_targets()["kit"]["clock_gates"]
    gated = [inst.findITerm(gates[inst.getMaster().getName()][1]).getNet() for inst in block.getInsts()
             if inst.getMaster().getName() in gates and not pattern.fullmatch(checklib.plain_name(inst.getName()))]
    gated = [net for net in gated if net is not None]
    if not gated:
        raise RuntimeError(f"{source} has no functional clock gate")
    output = odb.dbNet.create(block, "damage_spare_flop_output")
    flop.findITerm("Q").connect(output)
    flop.findITerm("D").disconnect()
    flop.findITerm("D").connect(output)
    flop.findITerm("CLK").disconnect()
    flop.findITerm("CLK").connect(unlock(gated[0]))
    return "spare_clock " + write_used("used_flop", [(flop, "toggle flop on a gated clock")])


def spare_moved(block):
    inst = groups(block)[min(groups(block))]["buffer"]
    x, y = inst.getLocation()
    # A FIRM instance cannot be moved, so it is freed and fixed again
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
    inst.setPlacementStatus("FIRM")
    return "fixed"


with open(os.path.join(out_dir, "expected.txt"), "w") as expected:
    for damage in (input_floating, group_removed, spare_moved, buffer_inserted, used_flop_gated):
        database, block = load()
        miss = damage(block)
        path = os.path.join(out_dir, f"{damage.__name__}.odb")
        odb.write_db(database, path)
        expected.write(f"{damage.__name__} {miss}\n")
        print(f"wrote {path}: expect FAIL {miss}")
