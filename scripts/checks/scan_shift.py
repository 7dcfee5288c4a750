#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Shifts a pattern through every scan chain of a netlist
# ==============================================================================
import argparse
import json
import os
import random
import subprocess

import checklib

parser = argparse.ArgumentParser(prog="scan_shift")
parser.add_argument("level", choices=["part", "top"])
parser.add_argument("database", help="placed or routed database of the level")
parser.add_argument("--partition", help="the partition's placed or routed database, for a top")
parser.add_argument("--lengths", help="TSV of each chain's ports and flops, written when every chain passes")
parser.add_argument("--used", help="spares that a metal-only change of the level took into use")
parser.add_argument("--out", default="build/checks/scan_shift")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

HERE = os.path.dirname(os.path.abspath(__file__))
FLUSH_MARGIN = 16
PATTERN_BITS = 256
LENGTH_COLUMNS = ["chain", "scan_in", "scan_out", "flops"]


def command(report, label, argv, log):
    with open(log, "w") as handle:
        status = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        raise checklib.CannotRun(f"{label} failed with status {status}, see {log}")


def main(report):
    targets = checklib.load_targets()
    kit = targets["kit"]
    level = targets[arguments.level]
    out = os.path.join(arguments.out, arguments.level)
    os.makedirs(out, exist_ok=True)
    if arguments.lengths and os.path.exists(arguments.lengths):
        os.remove(arguments.lengths)

    # ------------------------------------------------------------------------------
    # Netlists and traced chains
    # ------------------------------------------------------------------------------
    levels = [(arguments.level, arguments.database)]
    if arguments.level == "top":
        if not arguments.partition:
            raise checklib.CannotRun("a top needs --partition")
        levels.append(("part", arguments.partition))
    summaries = {}
    netlists = []
    for name, database in levels:
        checklib.require_file(database, "database")
        netlist = os.path.join(out, f"{name}.v")
        summary = os.path.join(out, f"{name}.json")
        for stale in (netlist, summary):
            if os.path.exists(stale):
                os.remove(stale)
        command(report, f"netlist of {name}",
                ["openroad", "-python", "-no_splash", "-exit", os.path.join(HERE, "scan_netlist.py"),
                 name, database, netlist, summary] + ([arguments.used] if arguments.used and name == arguments.level else []),
                os.path.join(out, f"netlist_{name}.log"))
        with open(checklib.require_file(summary, "chain summary")) as handle:
            summaries[name] = json.load(handle)
        netlists.append(netlist)
    own = summaries[arguments.level]

    expected, ends = {}, {}
    for entry in level["scan"]["chains"]:
        port = entry["port"]
        chain = own["chains"][str(port)]
        ends[port] = chain["end"]
        length = chain["flops"]
        inversions = chain["inversions"]
        problem = chain["problem"]
        if "partition" in entry:
            inner = summaries["part"]["chains"][str(entry["partition_port"])]
            length += inner["flops"]
            inversions += inner["inversions"]
            problem = problem or inner["problem"]
        if problem:
            report.fail(f"chain_{port}", f"the netlist walk finds it broken ({problem})")
        elif chain["end"] != f"scan_out[{port}]":
            report.fail(f"chain_{port}", f"the netlist walk ends at {chain['end']}, not scan_out[{port}]")
        expected[port] = (length, inversions % 2)
    longest = max(length for length, _ in expected.values())
    report.figure("scan_flops_walked", sum(length for length, _ in expected.values()))
    partitions = len(targets["flat"]["partitions"]) if arguments.level == "top" else 0
    scan_flops = own["scan_flops"] + partitions * summaries["part"]["scan_flops"]
    spare_flops = own["spare_flops"] + partitions * summaries["part"]["spare_flops"]
    report.figure("scan_flops_in_netlist", scan_flops)
    report.figure("spare_flops_excluded", f"{spare_flops}, held at tie cells for metal-only fixes")

    # ------------------------------------------------------------------------------
    # Cell models from Liberty
    # ------------------------------------------------------------------------------
    cells = os.path.join(out, "cells.v")
    srams = os.path.join(out, "srams.v")
    sram_libs = [kit["sram_liberty"]["typ"].format(master=master)
                 for master in targets["flat"]["top_liberty"] + targets["flat"]["part_liberty"]]
    script = [f"read_liberty -ignore_miss_func {checklib.require_file(kit['stdcell_liberty']['typ'], 'Liberty')}",
              f"write_verilog -noattr {cells}", "design -reset"]
    script += [f"read_liberty -lib {checklib.require_file(path, 'Liberty')}" for path in sram_libs]
    script += [f"write_verilog -noattr -blackboxes {srams}"]
    command(report, "cell models", ["yosys", "-q", "-p", "; ".join(script)], os.path.join(out, "yosys.log"))

    # ------------------------------------------------------------------------------
    # Pattern and testbench
    # ------------------------------------------------------------------------------
    ports = own["ports"]
    width = ports["scan_in"]["width"]
    flush = longest + FLUSH_MARGIN
    cycles = flush + PATTERN_BITS + longest + FLUSH_MARGIN
    generator = random.Random(1)
    stimulus = []
    for cycle in range(cycles):
        if flush <= cycle < flush + PATTERN_BITS:
            bits = [1 if cycle == flush else generator.randint(0, 1) for _ in range(width)]
        else:
            bits = [0] * width
        stimulus.append(bits)
    with open(os.path.join(out, "pattern.txt"), "w") as handle:
        for bits in stimulus:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    shift = level["shift"]
    lines = ["module scan_tb;"]
    for name, port in sorted(ports.items()):
        kind = "logic" if port["direction"] == "INPUT" else "wire "
        bus = f"[{port['width'] - 1}:0] " if port["bus"] else ""
        lines.append(f"  {kind} {bus}{name};")
    lines += [f"  {own['design']} dut (.*);", "",
              f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", "  integer file;", "",
              "  initial begin", f'    $readmemb("{os.path.abspath(out)}/pattern.txt", pattern);']
    for name, port in sorted(ports.items()):
        if port["direction"] == "INPUT":
            lines.append(f"    {name} = {'1' if name in shift['held_high'] else '0'};")
    lines += [f'    file = $fopen("{os.path.abspath(out)}/shift.txt", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];", "      #5;", '      $fwrite(file, "%b %b\\n", scan_in, scan_out);']
    lines += [f"      {clock} = 1;" for clock in shift["clocks"]] + ["      #5;"]
    lines += [f"      {clock} = 0;" for clock in shift["clocks"]]
    lines += ["    end", "    $fclose(file);", "    $finish;", "  end", "endmodule", ""]
    bench = os.path.join(out, "scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines))

    # ------------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------------
    objects = os.path.join(out, "obj")
    command(report, "verilator build",
            ["verilator", "--binary", "--top-module", "scan_tb", "-Mdir", objects, "-j", str(arguments.threads),
             "--build-jobs", str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD", "-Wno-PINMISSING",
             "-O1", "--x-assign", "0", "--x-initial", "0",
             os.path.join(HERE, "clock_gate_models.v"), cells, srams, *netlists, bench],
            os.path.join(out, "verilator.log"))
    trace = os.path.join(out, "shift.txt")
    if os.path.exists(trace):
        os.remove(trace)
    command(report, "simulation", [os.path.join(objects, "Vscan_tb")], os.path.join(out, "simulation.log"))

    with open(checklib.require_file(trace, "shift trace")) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if len(rows) != cycles:
        raise checklib.CannotRun(f"shift trace has {len(rows)} of {cycles} cycles")
    sent = [[int(bit) for bit in reversed(row[0])] for row in rows]
    seen = [[int(bit) if bit in "01" else -1 for bit in reversed(row[1])] for row in rows]

    # ------------------------------------------------------------------------------
    # Arrival: the pattern sent before edge s comes out before edge s + length
    # ------------------------------------------------------------------------------
    def arrives_after(port, delay, parity):
        for cycle in range(delay, flush + PATTERN_BITS + delay):
            if seen[cycle][port] != sent[cycle - delay][port] ^ parity:
                return False
        return True

    for port, (length, parity) in sorted(expected.items()):
        delays = [delay for delay in range(1, flush + 1) if arrives_after(port, delay, parity)]
        measured = delays[0] if len(delays) == 1 else None
        report.figure(f"chain_{port}", f"scan_in[{port}] to {ends[port] or 'no port'}, {length} flops")
        report.figure(f"chain_{port}_length", length)
        report.figure(f"chain_{port}_arrival", measured if measured is not None else "none")
        if measured is None:
            report.fail(f"chain_{port}", f"the pattern never comes out intact at scan_out[{port}]")
        elif measured != length:
            report.fail(f"chain_{port}", f"the pattern arrives after {measured} cycles, the chain holds {length} flops")
    if sum(length for length, _ in expected.values()) != scan_flops:
        report.fail("scan_flops", f"the chains hold {sum(length for length, _ in expected.values())} of "
                    f"{scan_flops} scan flops")
    report.figure("shift_cycles", cycles)

    # Lengths for the hand-off, only from chains that shifted intact
    if arguments.lengths and not report.misses:
        with open(arguments.lengths, "w") as handle:
            handle.write("\t".join(LENGTH_COLUMNS) + "\n")
            for port, (length, _) in sorted(expected.items()):
                handle.write(f"{port}\tscan_in[{port}]\t{ends[port]}\t{length}\n")
        report.figure("lengths", arguments.lengths)
    elif arguments.lengths:
        report.figure("lengths", f"{arguments.lengths} not written, a chain fails")


checklib.run("scan_shift", main)
