#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py
# Flat setup and hold across both levels, every mode and corner
# ==============================================================================
import argparse
import os

import checklib

parser = argparse.ArgumentParser(prog="flat_timing")
parser.add_argument("--targets", default=checklib.TARGETS)
parser.add_argument("--out", default="build/checks/flat_timing")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--top-folder", help="the top's netlist and parasitics from this folder, for a base")
arguments = parser.parse_args()

HERE = os.path.dirname(os.path.abspath(__file__))


def main(report):
    targets = checklib.load_targets(arguments.targets)
    kit = targets["kit"]
    flat = targets["flat"]
    if arguments.top_folder:
        flat["top_netlist"] = os.path.join(arguments.top_folder, os.path.basename(flat["top_netlist"]))
        flat["top_spef"] = {corner: os.path.join(arguments.top_folder, os.path.basename(path))
                            for corner, path in flat["top_spef"].items()}
    os.makedirs(arguments.out, exist_ok=True)

    design = {"SESSION_KIND": "flat", "SESSION_TOP_DESIGN": targets["top"]["design"],
              "SESSION_TOP_NETLIST": checklib.require_file(flat["top_netlist"], "top netlist"),
              "SESSION_PART_NETLIST": checklib.require_file(flat["part_netlist"], "partition netlist"),
              "SESSION_PARTITIONS": " ".join(flat["partitions"])}
    report.figure("netlists", f"{flat['top_netlist']} {flat['part_netlist']}")
    masters = flat["top_liberty"] + flat["part_liberty"]

    worst = {"setup": None, "hold": None}
    for mode, sdc in flat["modes"].items():
        for corner in flat["corners"]:
            liberty = [kit["stdcell_liberty"][corner]] + [kit["sram_liberty"][corner].format(master=master)
                                                          for master in masters]
            environment = {**design, "SESSION_CORNER": corner, "SESSION_SDC": sdc,
                           "SESSION_LIBERTY": " ".join(checklib.require_file(path, "Liberty") for path in liberty),
                           "SESSION_SPEF": checklib.require_file(flat["top_spef"][corner], "top parasitics"),
                           "SESSION_PART_SPEF": checklib.require_file(flat["part_spef"][corner],
                                                                      "partition parasitics")}
            log = os.path.join(arguments.out, f"{mode}_{corner}.log")
            figures = checklib.run_session(os.path.join(HERE, "flat_timing.tcl"), environment, log, "TIMING",
                                           arguments.threads)
            label = f"{mode}_{corner}"
            for check in ("setup", "hold"):
                wns = float(figures[f"{check}_wns_ns"][0])
                tns = float(figures[f"{check}_tns_ns"][0])
                report.figure(f"{check}_slack_ns_{label}", f"{wns:.3f} (tns {tns:.3f})")
                if wns < 0:
                    report.fail(f"{check}_{label}", f"worst slack {wns:.3f} ns, total {tns:.3f} ns, see {log}")
                worst[check] = wns if worst[check] is None else min(worst[check], wns)
            if "unannotated_nets" not in figures or "partial_nets" not in figures:
                report.fail(f"parasitics_{label}", f"no annotation count in {log}")
            else:
                missing = int(figures["unannotated_nets"][0]) + int(figures["partial_nets"][0])
                report.figure(f"unannotated_drivers_{label}", missing)
                if missing:
                    report.fail(f"parasitics_{label}", f"{missing} drivers without full parasitics, see {log}")
            if int(figures["check_setup_lines"][0]):
                report.fail(f"constrained_{label}", f"check_setup reports problems, see {log}")
    report.figure("setup_slack_ns", worst["setup"], 3)
    report.figure("hold_slack_ns", worst["hold"], 3)


checklib.run("flat_timing", main)
