# ==============================================================================
# scan_netlist.py
# Netlist, ports and traced chains of one database
# ==============================================================================
import json
import re
import sys

import checklib
from checklib import plain_name

level_name, database, netlist_path, summary_path = sys.argv[1:5]
used_path = sys.argv[5] if len(sys.argv) > 5 else None


def read_used(path):
    """Spares that a metal-only change took into use, and may sit on chains."""
    if path is None:
        return set()
    checklib.require_file(path, "used-spare list")
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not lines or lines[0] != ["instance", "function"] or any(len(fields) != 2 for fields in lines[1:]):
        raise checklib.CannotRun(f"{path} is no used-spare list (header instance, function)")
    return {fields[0] for fields in lines[1:]}


def main(report):
    targets = checklib.load_targets()
    kit = targets["kit"]
    level = targets[level_name]
    design, block = checklib.open_design(database, [kit["stdcell_liberty"]["typ"]])
    netlist = checklib.Netlist(design, block, kit)

    # Physical-only cells carry no function
    design.evalTclString(f"write_verilog {netlist_path}")
    checklib.require_file(netlist_path, "written netlist")

    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = re.fullmatch(r"(.+)\[(\d+)\]", plain_name(bterm.getName()))
        base, bit = (found.group(1), int(found.group(2))) if found else (plain_name(bterm.getName()), None)
        entry = ports.setdefault(base, {"direction": bterm.getIoType(), "width": 0, "bus": bit is not None})
        entry["width"] = max(entry["width"], (bit or 0) + 1)

    spare_prefix = targets["spares"]["prefix"]
    used = read_used(used_path)
    report.figure("walk_used_spares", len(used))
    chains = {}
    for expected in level["scan"]["chains"]:
        chain = netlist.trace_chain(expected["port"], level.get("partition_master"))
        spares = [plain_name(inst.getName()) for inst in chain["flops"]
                  if plain_name(inst.getName()).startswith(spare_prefix) and plain_name(inst.getName()) not in used]
        if spares and not chain["problem"]:
            chain["problem"] = f"holds {len(spares)} spare flops, first {spares[0]}"
        chains[expected["port"]] = {
            "flops": len(chain["flops"]),
            "inversions": chain["inversions"],
            "segments": chain["segments"],
            "end": chain["end"],
            "problem": chain["problem"],
        }
        report.figure(f"walk_chain_{expected['port']}", f"{len(chain['flops'])} flops"
                      + (f", {chain['problem']}" if chain["problem"] else ""))
    # Spare flops are held at tie cells for metal-only fixes and belong to no
    # chain, unless such a fix took them into use
    scan_flops, spare_flops = 0, 0
    for inst in block.getInsts():
        if netlist.kind(inst.getMaster()) != "scan_flop":
            continue
        if plain_name(inst.getName()).startswith(spare_prefix) and plain_name(inst.getName()) not in used:
            spare_flops += 1
        else:
            scan_flops += 1
    report.figure("walk_scan_flops", scan_flops)
    report.figure("walk_spare_flops", spare_flops)

    with open(summary_path, "w") as handle:
        json.dump({"design": block.getName(), "ports": ports, "chains": chains, "scan_flops": scan_flops,
                   "spare_flops": spare_flops}, handle, indent=1)


checklib.run("scan_netlist", main)
