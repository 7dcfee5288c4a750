# ==============================================================================
# check_spares.py
# Spare cell groups, ties, placement and reach
# ==============================================================================
import argparse
import re

import numpy

import checklib
from checklib import CannotRun, matches, plain_name, rect_of

parser = argparse.ArgumentParser(prog="check_spares")
parser.add_argument("level", choices=["part", "top"])
parser.add_argument("database")
parser.add_argument("fixed_list")
parser.add_argument("--used", help="spares that a metal-only fix connected, with their new function")
parser.add_argument("--targets", default=checklib.TARGETS)
arguments = parser.parse_args()

FIXED_COLUMNS = ["instance", "master", "group", "x_um", "y_um", "orientation"]
USED_COLUMNS = ["instance", "function"]
SHOWN = 5


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_fixed_list(path):
    """Spares as the insertion fixed them: {instance: (master, group, x, y, orientation)}."""
    checklib.require_file(path, "fixed list")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split("\t") != FIXED_COLUMNS:
        raise CannotRun(f"{path} does not start with the header {' '.join(FIXED_COLUMNS)}")
    fixed = {}
    for number, line in enumerate(lines[1:], start=2):
        try:
            name, master, group, x, y, orientation = line.split("\t")
            place = (master, group, float(x), float(y), orientation)
        except ValueError:
            raise CannotRun(f"{path} line {number} cannot be read: {line!r}")
        if name in fixed:
            raise CannotRun(f"{path} lists {name} twice")
        fixed[name] = place
    return fixed


def read_used_list(path):
    """Spares that a metal-only fix put to use: {instance: function}."""
    checklib.require_file(path, "used list")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split("\t") != USED_COLUMNS:
        raise CannotRun(f"{path} does not start with the header {' '.join(USED_COLUMNS)}")
    used = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            raise CannotRun(f"{path} line {number} cannot be read: {line!r}")
        name, function = fields[0].strip(), fields[1].strip()
        if name in used:
            raise CannotRun(f"{path} lists {name} twice")
        used[name] = function
    return used


def clock_source(netlist, net):
    """Port behind a clock net through buffers and clock gates:
    (port, buffers, gates, problem)."""
    buffers, gates = 0, []
    for _ in range(100):
        if net is None:
            return None, buffers, gates, "unconnected"
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return plain_name(ports[0].getName()), buffers, gates, None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, buffers, gates, f"net {plain_name(net.getName())} has {len(drivers)} drivers"
        inst = drivers[0].getInst()
        kind = netlist.kind(inst.getMaster())
        if kind == "gate":
            gates.append(plain_name(inst.getName()))
            net = inst.findITerm(netlist.gates[inst.getMaster().getName()][0]).getNet()
            continue
        if kind != "buffer":
            return None, buffers, gates, f"driven by {plain_name(inst.getName())} ({inst.getMaster().getName()})"
        net = netlist.single_input(inst).getNet()
        buffers += 1
    return None, buffers, gates, "no port within 100 stages"


def used_connections(inst, name, skip=None):
    """Faults of a used spare: an output that reaches nothing or an input on
    a net that nothing drives. The clock pin, skip, is judged apart."""
    faults, outputs = [], []
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.isOutputSignal():
            others = [other for other in net.getITerms() if other.getId() != iterm.getId()] if net else []
            outputs.append(bool(others or (net and net.getBTerms())))
        elif iterm.isInputSignal() and pin != skip:
            drivers = [other for other in net.getITerms() if other.isOutputSignal()] if net else []
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")] if net else []
            if not drivers and not ports:
                faults.append(f"{name}/{pin} undriven")
    if not any(outputs):
        faults.append(f"{name} output reaches nothing")
    return faults


def lattice_points(rows, lattice, excluded):
    """Points on each row's centre line every lattice step from the die
    origin, with both row ends, outside the excluded boxes."""
    points = []
    for x_low, y_low, x_high, y_high in rows:
        xs = numpy.arange(-(-x_low // lattice) * lattice, x_high + 1, lattice)
        xs = numpy.unique(numpy.concatenate([xs, [x_low, x_high]]))
        points.append(numpy.column_stack([xs, numpy.full(len(xs), (y_low + y_high) / 2)]))
    points = numpy.concatenate(points)
    keep = numpy.ones(len(points), dtype=bool)
    for x_low, y_low, x_high, y_high in excluded:
        keep &= ~((points[:, 0] > x_low) & (points[:, 0] < x_high)
                  & (points[:, 1] > y_low) & (points[:, 1] < y_high))
    return points[keep]


def nearest_box(points, boxes):
    """Distance from every point to the nearest box, and that box's index."""
    boxes = numpy.asarray(boxes, dtype=float)
    distances = numpy.empty(len(points))
    nearest = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        x, y = chunk[:, None, 0], chunk[:, None, 1]
        dx = numpy.maximum(0, numpy.maximum(boxes[None, :, 0] - x, x - boxes[None, :, 2]))
        dy = numpy.maximum(0, numpy.maximum(boxes[None, :, 1] - y, y - boxes[None, :, 3]))
        reach = numpy.hypot(dx, dy)
        nearest[start:start + len(chunk)] = reach.argmin(axis=1)
        distances[start:start + len(chunk)] = reach.min(axis=1)
    return distances, nearest


def listed(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main(report):
    targets = checklib.load_targets(arguments.targets)
    kit = targets["kit"]
    level = targets[arguments.level]
    spares = targets["spares"]
    limits = level["spares"]
    mix = spares["mix"]
    ties = set(spares["ties"])
    clocked = spares["clocked"]
    through_gates = spares["clock_through_gates"]
    clock_port = targets["clock"]["core_clock"][arguments.level]
    fixed = read_fixed_list(arguments.fixed_list)
    used = read_used_list(arguments.used) if arguments.used else {}
    design, block = checklib.open_design(arguments.database, [kit["stdcell_liberty"]["slow"]])
    netlist = checklib.Netlist(design, block, kit)
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    report.figure("level", arguments.level)
    report.figure("database", arguments.database)
    report.figure("fixed_list", f"{arguments.fixed_list}, {len(fixed)} spares")
    report.figure("spare_prefix", spares["prefix"])
    report.figure("used_list", f"{arguments.used}, {len(used)} spares" if arguments.used else "none")
    if block.getName() != level["design"]:
        report.fail("design", f"database holds {block.getName()}, not {level['design']}")

    # ------------------------------------------------------------------------------
    # Groups and mix
    # ------------------------------------------------------------------------------
    pattern = re.compile(re.escape(spares["prefix"]) + r"(\d{3})_(\w+)")
    groups, misnamed, wrong_master = {}, [], []
    for inst in block.getInsts():
        name = plain_name(inst.getName())
        if not name.startswith(spares["prefix"]):
            continue
        found = pattern.fullmatch(name)
        if found is None or found.group(2) not in mix:
            misnamed.append(name)
            continue
        groups.setdefault(found.group(1), {})[found.group(2)] = inst
        if inst.getMaster().getName() != mix[found.group(2)]:
            wrong_master.append(f"{name} ({inst.getMaster().getName()})")
    spare_insts = [inst for members in groups.values() for inst in members.values()]
    incomplete = {number: sorted(set(mix) - set(members)) for number, members in groups.items()
                  if set(members) != set(mix)}

    report.figure("groups", len(groups))
    report.figure("spare_cells", len(spare_insts))
    per_master = {}
    for inst in spare_insts:
        per_master[inst.getMaster().getName()] = per_master.get(inst.getMaster().getName(), 0) + 1
    for master in sorted(set(mix.values())):
        wanted = sum(1 for role in mix if mix[role] == master)
        report.figure(f"spares {master}", f"{per_master.get(master, 0)} ({wanted} a group)")

    # Used spares: listed, present and named as spares
    roles = {plain_name(inst.getName()): role for members in groups.values() for role, inst in members.items()}
    unknown = sorted(name for name in used if name not in roles)
    used_masters = {}
    for name in sorted(used):
        if name in roles:
            master = mix[roles[name]]
            used_masters[master] = used_masters.get(master, 0) + 1
            report.figure(f"used {name}", used[name])
    for master in sorted(set(mix.values())):
        report.figure(f"spares_used {master}", used_masters.get(master, 0))
    for master in sorted(set(mix.values())):
        report.figure(f"spares_free {master}", per_master.get(master, 0) - used_masters.get(master, 0))
    if unknown:
        report.fail("used", f"{len(unknown)} listed names are no spare under {spares['prefix']}: {listed(unknown)}")

    if not groups:
        report.fail("groups", f"no instance under the prefix {spares['prefix']}")
    else:
        report.hold("groups", len(groups), *limits["groups"])
    if misnamed:
        report.fail("names", f"{len(misnamed)} instances under the prefix with no group or role: {listed(misnamed)}")
    if wrong_master:
        report.fail("mix", f"{len(wrong_master)} spares of another master: {listed(wrong_master)}")
    for number, missing in sorted(incomplete.items())[:SHOWN]:
        report.fail("mix", f"group {number} lacks {', '.join(missing)}")
    if len(incomplete) > SHOWN:
        report.fail("mix", f"{len(incomplete) - SHOWN} more groups incomplete")

    # ------------------------------------------------------------------------------
    # Area share: fill, decap, taps and antenna diodes left out
    # ------------------------------------------------------------------------------
    cells, cell_area = 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if (master.isBlock() or not master.getType().startswith("CORE")
                or master.getType() in kit["fill_classes"] + kit["tap_classes"] + kit["antenna_classes"]
                or matches(master.getName(), kit["fill_masters"])):
            continue
        cells += 1
        cell_area += master.getWidth() * master.getHeight()
    spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spare_insts)
    if cell_area == 0:
        raise CannotRun("the database has no standard cells")
    share = 100.0 * spare_area / cell_area
    report.figure("spare_area_um2", spare_area / dbu ** 2, 1)
    report.figure("cells", f"{cells}, {len(spare_insts)} of them spares")
    report.figure("cell_area_um2", cell_area / dbu ** 2, 1)
    report.figure("spare_area_share_pct", share, 3)
    report.figure("spare_area_share_basis", "spares with ties / cells without fill, decap, tap or diodes")
    report.hold("spare_area_share_pct", share, *limits["area_share_pct"], unit="%")

    # ------------------------------------------------------------------------------
    # Reach: placeable points to the nearest group
    # ------------------------------------------------------------------------------
    rows = [rect_of(row.getBBox()) for row in block.getRows()]
    if not rows:
        raise CannotRun("the database has no rows")
    excluded = [rect_of(blockage.getBBox()) for blockage in block.getBlockages()
                if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    excluded += [rect_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    lattice = round(limits["lattice_um"] * dbu)
    points = lattice_points(rows, lattice, excluded)
    report.figure("reach_lattice_um", limits["lattice_um"])
    report.figure("reach_points", len(points))
    report.figure("reach_basis", "row centre lines less hard blockages and macros, straight line to a group's box")
    if groups:
        numbers = sorted(groups)
        boxes = []
        for number in numbers:
            cells = [rect_of(inst.getBBox()) for inst in groups[number].values()]
            boxes.append((min(box[0] for box in cells), min(box[1] for box in cells),
                          max(box[2] for box in cells), max(box[3] for box in cells)))
        distances, nearest = nearest_box(points, boxes)
        worst = int(distances.argmax())
        reach = um(distances[worst])
        report.figure("reach_max_um", f"{reach:.2f} at {um(points[worst][0]):.2f} {um(points[worst][1]):.2f}, "
                      f"group {numbers[nearest[worst]]}")
        report.figure("reach_over_limit_points", int((distances > limits["distance_max_um"] * dbu).sum()))
        report.hold("reach_max_um", reach, None, limits["distance_max_um"], unit=" um")

    # ------------------------------------------------------------------------------
    # Ties, inputs, clock and outputs
    # ------------------------------------------------------------------------------
    group_of = {inst.getId(): number for number, members in groups.items() for inst in members.values()}
    tie_ids = {inst.getId() for members in groups.values() for role, inst in members.items() if role in ties}
    off_tie, clock_problems, connected_outputs, tie_problems, used_problems = [], [], [], [], []
    inputs, used_inputs, clock_buffers, tie_loads, behind_gates = 0, 0, [], [], {}
    for number, members in sorted(groups.items()):
        for role, inst in sorted(members.items()):
            name = plain_name(inst.getName())
            # A used spare keeps its place, master and clock; its inputs and outputs are the fix's
            if name in used and role not in clocked:
                used_problems += used_connections(inst, name)
                used_inputs += sum(1 for iterm in inst.getITerms() if iterm.isInputSignal())
                continue
            if role in ties:
                outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
                net = outputs[0].getNet() if outputs else None
                if net is None:
                    tie_problems.append(f"{name} drives no net")
                    continue
                loads = 0
                for iterm in net.getITerms():
                    other = iterm.getInst()
                    if other.getId() == inst.getId():
                        continue
                    if iterm.isOutputSignal() or group_of.get(other.getId()) != number or other.getId() in tie_ids:
                        tie_problems.append(f"{plain_name(net.getName())} of {name} reaches "
                                            f"{plain_name(other.getName())}/{iterm.getMTerm().getName()}")
                    else:
                        loads += 1
                if net.getBTerms():
                    tie_problems.append(f"{plain_name(net.getName())} of {name} reaches a port")
                tie_loads.append(loads)
                continue
            if name in used:
                used_problems += used_connections(inst, name, skip=clocked[role])
                used_inputs += sum(1 for iterm in inst.getITerms() if iterm.isInputSignal())
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    if name in used:
                        continue
                    others = [other for other in net.getITerms() if other.getId() != iterm.getId()] if net else []
                    if others or (net and net.getBTerms()):
                        connected_outputs.append(f"{name}/{pin}")
                    continue
                if not iterm.isInputSignal():
                    continue
                if name not in used:
                    inputs += 1
                if clocked.get(role) == pin:
                    port, buffers, gates, problem = clock_source(netlist, net)
                    if port != clock_port:
                        clock_problems.append(f"{name}/{pin} {problem or 'reaches port ' + port}")
                        continue
                    clock_buffers.append(buffers)
                    for gate in gates:
                        behind_gates[gate] = behind_gates.get(gate, 0) + 1
                    if gates and not through_gates:
                        clock_problems.append(f"{name}/{pin} behind {' and '.join(gates)}")
                    continue
                if name in used:
                    continue
                drivers = [other for other in net.getITerms() if other.isOutputSignal()] if net else []
                if net is None:
                    off_tie.append(f"{name}/{pin} floating")
                elif net.getBTerms() or len(drivers) != 1 or drivers[0].getInst().getId() not in tie_ids \
                        or group_of[drivers[0].getInst().getId()] != number:
                    source = ", ".join(plain_name(driver.getInst().getName()) for driver in drivers) or "nothing"
                    off_tie.append(f"{name}/{pin} on {plain_name(net.getName())} driven by {source}")

    report.figure("spare_inputs", inputs)
    report.figure("spare_inputs_off_own_ties", len(off_tie))
    report.figure("tie_nets", len(tie_loads))
    if tie_loads:
        report.figure("tie_net_loads", f"{min(tie_loads)} to {max(tie_loads)}")
    report.figure("spare_flop_clocks", f"{len(clock_buffers)} on {clock_port}"
                  + (f", {min(clock_buffers)} to {max(clock_buffers)} buffers from the port" if clock_buffers else ""))
    report.figure("spare_flops_behind_gates", f"{sum(behind_gates.values())}"
                  + "".join(f", {count} behind {gate}" for gate, count in sorted(behind_gates.items())))
    report.figure("spare_outputs_connected", len(connected_outputs))
    report.figure("used_spare_inputs", used_inputs)
    report.figure("used_spare_problems", len(used_problems))
    if off_tie:
        report.fail("spare_inputs", f"{len(off_tie)} of {inputs} spare inputs not on a tie of their group: "
                    f"{listed(off_tie)}")
    if tie_problems:
        report.fail("tie_nets", f"{len(tie_problems)} tie connections outside the group: {listed(tie_problems)}")
    if clock_problems:
        report.fail("spare_clock", f"{len(clock_problems)} spare clocks not on the ungated {clock_port} tree: "
                    f"{listed(clock_problems)}")
    if connected_outputs:
        report.fail("spare_outputs", f"{len(connected_outputs)} spare outputs connected: {listed(connected_outputs)}")
    if used_problems:
        report.fail("used", f"{len(used_problems)} faults on used spares: {listed(used_problems)}")

    # ------------------------------------------------------------------------------
    # Placement against the fixed list
    # ------------------------------------------------------------------------------
    present = {plain_name(inst.getName()): inst for inst in spare_insts}
    present.update({name: block.findInst(name) for name in misnamed})
    missing = sorted(set(fixed) - set(present))
    added = sorted(set(present) - set(fixed))
    moved, unfixed = [], []
    for name, inst in sorted(present.items()):
        if inst.getPlacementStatus() != "FIRM":
            unfixed.append(f"{name} {inst.getPlacementStatus()}")
        if name not in fixed:
            continue
        master, group, x, y, orientation = fixed[name]
        x_now, y_now = inst.getLocation()
        found = pattern.fullmatch(name)
        if (inst.getMaster().getName() != master or (found and found.group(1) != group)
                or (x_now, y_now) != (round(x * dbu), round(y * dbu)) or inst.getOrient() != orientation):
            moved.append(f"{name} {inst.getMaster().getName()} {um(x_now):.3f} {um(y_now):.3f} {inst.getOrient()}")
    report.figure("spares_moved", len(moved))
    report.figure("spares_not_firm", len(unfixed))
    report.figure("spares_missing", len(missing))
    report.figure("spares_added", len(added))
    if moved:
        report.fail("fixed", f"{len(moved)} spares differ from the fixed list: {listed(moved)}")
    if unfixed:
        report.fail("fixed", f"{len(unfixed)} spares not FIRM: {listed(unfixed)}")
    if missing:
        report.fail("fixed_list", f"{len(missing)} listed spares missing: {listed(missing)}")
    if added:
        report.fail("fixed_list", f"{len(added)} spares not in the fixed list: {listed(added)}")


checklib.run("check_spares", main)
