# Run as klayout -zz -rd gds=GDS -rd def_file=DEF -rd top=NAME -r flow/check_gds.py
import re
import sys

import pya

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"FAIL: no top cell {top} in {gds}")

# the DEF's pins, by metal layer
pins = {}
with open(def_file) as source:
    text = source.read()
section = text[text.index("\nPINS "):text.index("\nEND PINS")]
for name, layer in re.findall(r"^\s*- (\S+) \+ NET .*?\+ LAYER (\S+)", section, re.M | re.S):
    pins[name] = layer

# IHP layer numbers: drawing on datatype 0, pin on 2, text on 25
numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
failures = []
labels = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    for shape in top_cell.shapes(layer_index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, set()).add((info.layer, info.datatype))
for name, layer in pins.items():
    number = numbers[layer]
    plain = name.replace("\\", "")
    found = labels.get(plain, set()) | labels.get(name, set())
    if not found:
        failures.append(f"port {plain} has no label")
for layer, number in numbers.items():
    pin_layer = layout.find_layer(number, 2)
    drawing = layout.find_layer(number, 0)
    if pin_layer is not None and drawing is None:
        failures.append(f"{layer} has pin shapes and no drawing")

for failure in failures[:20]:
    print(f"FAIL: {failure}")
print(f"check_gds: {len(pins)} ports, {len(failures)} failures")
sys.exit(1 if failures else 0)
