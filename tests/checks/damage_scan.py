# ==============================================================================
# damage_scan.py
# Copies of a partition database with one broken chain
# ==============================================================================
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts/checks"))
import checklib  # noqa: E402

source, out_dir = sys.argv[1:3]
chosen = sys.argv[3:]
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


def chain_flops(block, port):
    kit = checklib.load_targets()["kit"]
    return checklib.Netlist(keep[-1][1], block, kit).trace_chain(port)["flops"]


def reconnect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


# ------------------------------------------------------------------------------
# Damages: each names the chain that must fail
# ------------------------------------------------------------------------------
def enable_tied_low(block):
    # The netlist walk follows scan data only, so this break is left to the simulation
    flop = chain_flops(block, 0)[500]
    tie = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_tielo"][0]
    reconnect(flop.findITerm("SCE"), tie.findITerm("L_LO").getNet())
    return "chain_0"


def flop_skipped(block):
    flops = chain_flops(block, 1)
    reconnect(flops[301].findITerm("SCD"), flops[299].findITerm("Q").getNet())
    return "chain_1"


def chain_cut(block):
    flop = chain_flops(block, 0)[700]
    reconnect(flop.findITerm("SCD"), odb.dbNet.create(block, "damage_dangling"))
    return "chain_0"


def spare_on_chain(block):
    # ... P -> F ... becomes ... P -> spare -> F ...
    prefix = checklib.load_targets()["spares"]["prefix"]
    spare = [inst for inst in block.getInsts()
             if inst.getName().startswith(prefix) and inst.findITerm("SCD") is not None][0]
    flop = chain_flops(block, 0)[600]
    # Spares and their tie nets are do-not-touch, which blocks every edit
    spare.setDoNotTouch(False)
    spare.findITerm("SCD").getNet().setDoNotTouch(False)
    reconnect(spare.findITerm("SCD"), flop.findITerm("SCD").getNet())
    spare_output = odb.dbNet.create(block, "damage_spare_output")
    spare.findITerm("Q").connect(spare_output)
    reconnect(flop.findITerm("SCD"), spare_output)
    return "chain_0"


with open(os.path.join(out_dir, "expected.txt"), "w") as expected:
    for damage in (enable_tied_low, flop_skipped, chain_cut, spare_on_chain):
        if chosen and damage.__name__ not in chosen:
            continue
        design, block = load()
        miss = damage(block)
        path = os.path.join(out_dir, f"{damage.__name__}.odb")
        design.writeDb(path)
        expected.write(f"{damage.__name__} {miss}\n")
        print(f"wrote {path}: expect FAIL {miss}")
