# ==============================================================================
# compare_netlists.py
# Changed registers and their new logic between two netlists
# ==============================================================================
import argparse
import fnmatch
import hashlib
import random
import re
import sys

import odb

parser = argparse.ArgumentParser(prog="compare_netlists")
parser.add_argument("old", help="database of the old synthesised netlist")
parser.add_argument("new", help="database of the new synthesised netlist")
parser.add_argument("--target", help="routed database in which the new logic is to be built (default: old)")
parser.add_argument("--liberty", required=True)
parser.add_argument("--lanes", type=int, default=8192)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--candidates", type=int, default=4)
parser.add_argument("--verify", action="store_true",
                    help="fail unless every register and port of the old netlist has the same next state in the new")
parser.add_argument("--ignore-port", action="append", default=[], metavar="PATTERN",
                    help="output ports left out, such as scan outputs that the layout adds")
parser.add_argument("--unused-register", default="spare_*", metavar="PATTERN",
                    help="registers of the new netlist that the old need not have (with --verify)")
parser.add_argument("--same", action="append", default=[], metavar="NEW=OLD",
                    help="a register of the new netlist that stands for one of the old under another name")
arguments = parser.parse_args()

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dll|s?lgcp|sighold)")
BUS = re.compile(r"^(.*?)\\?\[(\d+)\\?\](.*)$")
LANES = arguments.lanes
MASK = (1 << LANES) - 1


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------
def liberty_functions(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")

    def group_end(index):
        depth = 1
        while depth:
            if index >= len(text):
                raise CannotRun(f"{path}: unbalanced braces")
            depth += (text[index] == "{") - (text[index] == "}")
            index += 1
        return index

    functions = {}
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        end = group_end(cell.end())
        body = text[cell.end():end]
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            start = cell.end() + pin.end()
            found = re.search(r'\bfunction\s*:\s*"([^"]*)"', text[start:group_end(start)])
            if found:
                functions.setdefault(cell.group(1), {})[pin.group(1)] = python_expression(found.group(1))
    if not functions:
        raise CannotRun(f"{path}: no cell function read")
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "ONES", expression)
    if "'" in expression:
        raise CannotRun(f"postfix negation in Liberty function {function!r}")
    return expression


# ------------------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------------------
# Buses get correlated lanes: a quarter all zero, a quarter small values and
# the rest random, so that address decodes and compares are exercised.
bus_values = {}


def lane_values(bus, width=32):
    if bus not in bus_values:
        generator = random.Random(int(hashlib.sha256(f"{arguments.seed}:{bus}".encode()).hexdigest()[:16], 16))
        values = []
        for _ in range(LANES):
            mode = generator.random()
            values.append(0 if mode < 0.25 else generator.randrange(16) if mode < 0.5 else generator.getrandbits(width))
        bus_values[bus] = values
    return bus_values[bus]


def source_value(key):
    found = BUS.match(key)
    if found:
        bus = found.group(1) + "[]" + found.group(3)
        index = int(found.group(2))
        bits = 0
        for lane, value in enumerate(lane_values(bus)):
            if (value >> index) & 1:
                bits |= 1 << lane
        return bits
    generator = random.Random(int(hashlib.sha256(f"{arguments.seed}:{key}".encode()).hexdigest()[:16], 16))
    return generator.getrandbits(LANES)


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path, functions, renamed=None):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, path) is None:
            raise CannotRun(f"cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.functions = functions
        self.values = {}
        self.drivers = {}
        self.registers = {}
        renamed = renamed or {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            inst_name = renamed.get(plain(inst.getName()), plain(inst.getName()))
            sequential = master.isBlock() or SEQUENTIAL.match(name) is not None
            if sequential and not master.isBlock() and SEQUENTIAL.match(name).group(1).endswith("df"):
                self.registers[inst_name] = inst
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or not iterm.isOutputSignal():
                    continue
                if sequential:
                    self.values[net.getId()] = source_value(f"{inst_name}/{iterm.getMTerm().getName()}")
                elif name not in functions or iterm.getMTerm().getName() not in functions[name]:
                    raise CannotRun(f"{plain(inst.getName())} ({name}) has no Liberty function")
                else:
                    self.drivers[net.getId()] = (inst, iterm.getMTerm().getName())
        for bterm in self.block.getBTerms():
            if bterm.getNet() is not None and bterm.getIoType() == "INPUT":
                self.values[bterm.getNet().getId()] = source_value(plain(bterm.getName()))
        sys.setrecursionlimit(1000000)
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                self.value(net)

    def value(self, net):
        if net is None:
            return 0
        identifier = net.getId()
        if identifier in self.values:
            return self.values[identifier]
        if identifier not in self.drivers:
            self.values[identifier] = source_value("undriven:" + plain(net.getName()))
            return self.values[identifier]
        inst, pin = self.drivers[identifier]
        inputs = {"ONES": MASK}
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                inputs[iterm.getMTerm().getName()] = self.value(iterm.getNet())
        self.values[identifier] = eval(self.functions[inst.getMaster().getName()][pin], {}, inputs) & MASK
        return self.values[identifier]

    def pin_value(self, inst, pin):
        iterm = inst.findITerm(pin)
        return None if iterm is None else self.value(iterm.getNet())

    def fanout(self, net):
        return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
REGISTER_PINS = ["D", "RESET_B"]


def main():
    functions = liberty_functions(arguments.liberty)
    renamed = dict(pair.split("=", 1) for pair in arguments.same)
    old = Netlist(arguments.old, functions)
    new = Netlist(arguments.new, functions, renamed)
    target = Netlist(arguments.target, functions) if arguments.target else old
    print(f"lanes {LANES}, seed {arguments.seed}")
    print(f"registers: old {len(old.registers)}, new {len(new.registers)}, target {len(target.registers)}")

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    changed = []
    for name in sorted(set(new.registers) & set(old.registers)):
        for pin in REGISTER_PINS:
            if new.pin_value(new.registers[name], pin) != old.pin_value(old.registers[name], pin):
                changed.append((name, pin))
    for bterm in new.block.getBTerms():
        if any(fnmatch.fnmatchcase(plain(bterm.getName()), pattern) for pattern in arguments.ignore_port):
            continue
        if bterm.getIoType() == "OUTPUT":
            other = old.block.findBTerm(bterm.getName())
            if other is None or new.value(bterm.getNet()) != old.value(other.getNet()):
                changed.append((plain(bterm.getName()), "port"))
    missing = [name for name in added + [name for name, _ in changed if _ != "port"] if name not in new.registers]
    if missing:
        raise CannotRun(f"registers not found: {missing}")

    if arguments.verify:
        unexpected = [name for name in added if not fnmatch.fnmatchcase(name, arguments.unused_register)]
        print(f"registers added: {len(added)}, of them outside {arguments.unused_register}: {len(unexpected)}")
        print(f"registers removed: {len(removed)}")
        print(f"register inputs and ports changed: {len(changed)}")
        for name in unexpected + removed + [f"{name} {pin}" for name, pin in changed]:
            print(f"  {name}")
        if unexpected or removed or changed:
            print("FAIL compare_netlists: the netlists differ")
            sys.exit(1)
        print("PASS compare_netlists: every register and port has the same next state")
        return

    print(f"registers added: {len(added)}")
    for name in added:
        print(f"  {name}")
    print(f"registers removed: {len(removed)}")
    for name in removed:
        print(f"  {name}")
    print(f"register inputs and ports changed: {len(changed)}")
    for name, pin in changed:
        print(f"  {name} {pin}")

    # Nets of the target by value, either polarity, for the cut points
    by_value = {}
    for net in target.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        value = target.value(net)
        by_value.setdefault(value, []).append((net, "="))
        by_value.setdefault(~value & MASK, []).append((net, "~"))

    def describe(net):
        driver = target.drivers.get(net.getId())
        if driver is None:
            return f"{plain(net.getName())} (source), fanout {target.fanout(net)}"
        x, y = driver[0].getLocation()
        dbu = target.block.getDbUnitsPerMicron()
        return (f"{plain(net.getName())} from {plain(driver[0].getName())} ({driver[0].getMaster().getName()}) "
                f"at {x / dbu:.1f} {y / dbu:.1f}, fanout {target.fanout(net)}")

    def cone(net, depth, seen):
        indent = "    " * depth
        value = new.value(net)
        if value in by_value:
            matches = sorted(by_value[value], key=lambda item: (item[1] != "=", target.fanout(item[0])))
            for match, polarity in matches[:arguments.candidates]:
                print(f"{indent}{'' if polarity == '=' else 'not '}{describe(match)}")
            if len(matches) > arguments.candidates:
                print(f"{indent}and {len(matches) - arguments.candidates} more nets of this value")
            return
        driver = new.drivers.get(net.getId())
        if driver is None:
            print(f"{indent}{plain(net.getName())}: no match in the target and no logic driver")
            return
        inst, pin = driver
        print(f"{indent}{plain(net.getName())} = {inst.getMaster().getName()} {pin} "
              f"{functions[inst.getMaster().getName()][pin].strip()}")
        if inst.getId() in seen:
            return
        seen.add(inst.getId())
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                print(f"{indent}  {iterm.getMTerm().getName()}:")
                cone(iterm.getNet(), depth + 1, seen)

    print("new logic, down to nets of the target with the same value")
    for name in added + [name for name, pin in changed if pin != "port"]:
        for pin in REGISTER_PINS:
            if name in old.registers and (name, pin) not in changed:
                continue
            iterm = new.registers[name].findITerm(pin)
            print(f"{name} {pin}:")
            cone(iterm.getNet(), 1, set())


try:
    main()
except CannotRun as error:
    print(f"FAIL compare_netlists: {error}")
    sys.exit(1)
