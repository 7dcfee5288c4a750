# ==============================================================================
# damage_abstract_antenna.py
# Copies of an abstract with one antenna fault each
# ==============================================================================
import os
import re
import sys

source, out_dir = sys.argv[1:3]
os.makedirs(out_dir, exist_ok=True)

with open(source) as handle:
    lines = handle.read().split("\n")


def write(name, damaged):
    path = os.path.join(out_dir, f"{name}.lef")
    with open(path, "w") as handle:
        handle.write("\n".join(damaged))
    print(f"wrote {path}")


def value(line):
    return float(line.split()[1])


# The gate area of the first pin that has some
gate = next(number for number, line in enumerate(lines)
            if line.split()[:1] == ["ANTENNAGATEAREA"] and value(line) > 0)
write("gate_removed", lines[:gate] + lines[gate + 1:])

# The largest partial metal area, 5% larger
metal = [number for number, line in enumerate(lines) if line.split()[:1] == ["ANTENNAPARTIALMETALAREA"]]
largest = max(metal, key=lambda number: value(lines[number]))
scaled = re.sub(r"ANTENNAPARTIALMETALAREA\s+\S+",
                f"ANTENNAPARTIALMETALAREA {1.05 * value(lines[largest]):.4f}", lines[largest])
write("area_scaled", lines[:largest] + [scaled] + lines[largest + 1:])
print(f"scaled: {lines[largest].strip()} to {scaled.strip()}")

# One layer's partial metal left out
write("metal_layer_removed", lines[:metal[-1]] + lines[metal[-1] + 1:])

# A model that the check does not read
model = next(number for number, line in enumerate(lines) if line.split()[:1] == ["ANTENNAMODEL"])
write("oxide2", lines[:model] + [lines[model].replace("OXIDE1", "OXIDE2")] + lines[model + 1:])
