# ==============================================================================
# link_arcs.py
# Detection link arcs of a top-level timing model
# ==============================================================================
"""Prints the core_clk to det_valid and det_data arcs at a given load (pF), earliest and latest,
and the det_ready setup and hold, from one corner's Liberty of acq_top. Each constraint is the
larger of its rise and fall tables' first entry."""
import re
import sys


def blocks(text, pattern):
    found = []
    for match in re.finditer(pattern, text):
        index, depth = match.end(), 1
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append(text[match.start():index])
    return found


def table(timing, name):
    match = re.search(name + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', timing, re.S)
    if not match:
        return None
    body = match.group(1)
    indices = [[float(x) for x in re.search(key + r'\s*\(\s*"([^"]*)"', body).group(1).split(",")]
               for key in ("index_1", "index_2") if key in body]
    values = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', body.split("values")[1])]
    return indices, values


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    for k in range(len(xs) - 1):
        if xs[k] <= x <= xs[k + 1] or k == len(xs) - 2:
            return ys[k] + (ys[k + 1] - ys[k]) * (x - xs[k]) / (xs[k + 1] - xs[k])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: link_arcs.py LIBERTY LOAD_PF")
    text = open(sys.argv[1]).read()
    load = float(sys.argv[2])
    outputs = ["det_valid"] + sorted(set(re.findall(r'pin\("?(det_data\[\d+\])"?\)', text)))
    delays = []
    for pin in outputs:
        for block in blocks(text, r'pin\("?%s"?\)\s*\{' % re.escape(pin)):
            for timing in blocks(block, r"timing\s*\(\s*\)\s*\{"):
                if "core_clk" not in timing:
                    continue
                for kind in ("cell_rise", "cell_fall"):
                    found = table(timing, kind)
                    if found:
                        indices, values = found
                        delays.append(interpolate(indices[-1], values[0], load))
    if not delays:
        sys.exit("link_arcs: no core_clk arc on the detection link outputs")
    print("clock to output  earliest %.3f  latest %.3f  (%d tables)" % (min(delays), max(delays), len(delays)))
    constraints = {}
    for block in blocks(text, r'pin\("?det_ready"?\)\s*\{'):
        for timing in blocks(block, r"timing\s*\(\s*\)\s*\{"):
            kind = re.search(r'timing_type\s*:\s*"?(\w+)', timing).group(1)
            firsts = [found[1][0][0] for found in (table(timing, name) for name in
                      ("rise_constraint", "fall_constraint")) if found]
            constraints[kind] = max(firsts)
    for kind in ("setup_rising", "hold_rising"):
        if kind not in constraints:
            sys.exit("link_arcs: det_ready has no %s arc" % kind)
        print("det_ready %-12s %.3f" % (kind, constraints[kind]))


main()
