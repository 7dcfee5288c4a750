# ==============================================================================
# output_pin_layers.py
# Output pins whose routes climb above the pin layer
# ==============================================================================
# An abstract's ANTENNADIFFAREA does not say at which metal the driver's
# diffusion joins the pin. Where the partition's own route climbs above the
# pin's layer, the outside wire on lower metal sees no diffusion while it is
# etched, and the gate it reaches needs a diode of its own.
import re
import sys

ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

text = open(sys.argv[1]).read()
for section in ("PINS", "NETS"):
    if f"\n{section} " not in text or f"END {section}" not in text:
        sys.exit(f"output_pin_layers: no {section} section in {sys.argv[1]}")
pins_text = text[text.index("\nPINS "):text.index("END PINS")]
nets_text = text[text.index("\nNETS "):text.index("END NETS")]

outputs = {}
for block in pins_text.split(";\n"):
    name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", block)
    if not name or "+ DIRECTION OUTPUT" not in block or "+ USE SIGNAL" not in block:
        continue
    layer = re.search(r"\+ LAYER (\S+)", block)
    if not layer or layer.group(1) not in ORDER:
        sys.exit(f"output_pin_layers: pin {name.group(1)} has no routing layer")
    outputs[name.group(2)] = (name.group(1), layer.group(1))
if not outputs:
    sys.exit("output_pin_layers: no output signal pin")

rows = []
for block in nets_text.split(";\n"):
    name = re.match(r"\s*-\s+(\S+)", block)
    if not name or name.group(1) not in outputs:
        continue
    pin, pin_layer = outputs[name.group(1)]
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", block)) & set(ORDER)
    if not layers:
        sys.exit(f"output_pin_layers: net {name.group(1)} of pin {pin} is not routed")
    highest = max(layers, key=ORDER.index)
    rows.append((pin, pin_layer, highest))
if len(rows) != len(outputs):
    sys.exit(f"output_pin_layers: {len(outputs) - len(rows)} output nets missing from NETS")

print(f"{'pin':<18} {'pin layer':<10} highest route layer")
for pin, pin_layer, highest in sorted(rows):
    print(f"{pin:<18} {pin_layer:<10} {highest}")
above = sum(1 for _, pin_layer, highest in rows if ORDER.index(highest) > ORDER.index(pin_layer))
print(f"output pins: {len(rows)}, routed above the pin layer: {above}")
