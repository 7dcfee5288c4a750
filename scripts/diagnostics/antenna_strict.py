# ==============================================================================
# antenna_strict.py
# Gates over the antenna ratio in a strict deck's report
# ==============================================================================
import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
TOLERATED = 220.0
ORDER = ["sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2", "-"]

report = ElementTree.parse(sys.argv[1]).getroot()
items = report.find("items")
if items is None:
    sys.exit("antenna_strict: the report holds no items section")

# Each gate's poly pieces repeat its ratios in every layer's category
gates = {}
for item in items:
    cell = item.findtext("cell")
    values = [value.text for value in item.find("values")]
    polygon = re.match(r"polygon: \(([-0-9.]+),([-0-9.]+);", values[0])
    ratios = {}
    for text in values[1:]:
        match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if not match:
            sys.exit(f"antenna_strict: unparsed value '{text}'")
        ratios[match.group(1)] = float(match.group(2))
    if cell is None or not polygon or not ratios:
        sys.exit("antenna_strict: an item without cell, polygon or ratios")
    # Pieces of one gate share its lower layers' cumulative ratios
    key = (cell, round(ratios.get("sum_m1_m2", 0.0), 3), round(ratios.get("sum_m1_m3", 0.0), 3))
    point = (float(polygon.group(1)), float(polygon.group(2)))
    sums = [(name, value) for name, value in ratios.items() if name.startswith("sum_")]
    worst = max(value for _, value in sums)
    layer = min((name for name, value in sums if value > LIMIT), key=ORDER.index, default="-")
    if key not in gates or point < gates[key][0]:
        gates[key] = (point, worst, layer)

print(f"{'cell':<12} {'x um':>10} {'y um':>10} {'ratio':>8}  first layer over")
for (cell, *_), (point, worst, layer) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
    print(f"{cell:<12} {point[0]:>10.3f} {point[1]:>10.3f} {worst:>8.1f}  {layer.replace('sum_m1_', '')}")
over_limit = sum(1 for _, worst, _ in gates.values() if worst > LIMIT)
over_tolerated = sum(1 for _, worst, _ in gates.values() if worst > TOLERATED)
print(f"gates over {LIMIT:.0f}: {over_limit}")
print(f"gates over {TOLERATED:.0f}: {over_tolerated}")
