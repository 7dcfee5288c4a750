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
# Damages: each names the miss that must be reported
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


def spare_moved(block):
    inst = groups(block)[min(groups(block))]["buffer"]
    x, y = inst.getLocation()
    # A FIRM instance cannot be moved, so it is freed and fixed again
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
    inst.setPlacementStatus("FIRM")
    return "fixed"


with open(os.path.join(out_dir, "expected.txt"), "w") as expected:
    for damage in (input_floating, group_removed, spare_moved):
        database, block = load()
        miss = damage(block)
        path = os.path.join(out_dir, f"{damage.__name__}.odb")
        odb.write_db(database, path)
        expected.write(f"{damage.__name__} {miss}\n")
        print(f"wrote {path}: expect FAIL {miss}")
