# Run as klayout -zz -rd gds=GDS -rd def_file=DEF -rd top=NAME -r flow/check_gds.py
import re
import sys

import pya

# IHP layer numbers: drawing on datatype 0, pin on 2, text on 25
NUMBERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"FAIL: no top cell {top} in {gds}")

# the DEF's ports and their layers
with open(def_file) as source:
    text = source.read()
section = text[text.index("\nPINS "):text.index("\nEND PINS")]
ports = {name.replace("\\", ""): layer for name, layer in re.findall(r"^\s*- (\S+) \+ NET .*?\+ LAYER (\S+)", section, re.M | re.S)}


def region(number, datatype):
    index = layout.find_layer(number, datatype)
    return pya.Region() if index is None else pya.Region(top_cell.shapes(index))


# every port: a label on its layer, standing on a pin shape that drawn metal covers
failures = []
for layer, number in NUMBERS.items():
    names = {name for name, port_layer in ports.items() if port_layer == layer}
    if not names:
        continue
    pins = region(number, 2)
    drawn = region(number, 0)
    found = set()
    label_index = layout.find_layer(number, 25)
    if label_index is not None:
        for shape in top_cell.shapes(label_index).each():
            if not shape.is_text() or shape.text_string not in names:
                continue
            point = shape.text_pos
            spot = pya.Region(pya.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
            if (spot & pins).is_empty():
                failures.append(f"label {shape.text_string} is not on a {layer} pin shape")
            elif (spot & drawn).is_empty():
                failures.append(f"pin {shape.text_string} has no drawn {layer} under it")
            found.add(shape.text_string)
    for name in sorted(names - found):
        failures.append(f"port {name} has no {layer} label")

for failure in failures[:20]:
    print(f"FAIL: {failure}")
print(f"check_gds: {len(ports)} ports, {len(failures)} failures")
sys.exit(1 if failures else 0)
