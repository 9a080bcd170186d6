#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", *sys.argv])

# An abstract without antenna values hides the gates behind each input from the chip's
# antenna check, so a long top-level wire into the block can break the rule in the GDS while
# the check passes. Each signal pin gets the gate and diffusion area that its net reaches
# inside the block (from the cells' LEF values held in the database) and the block's own metal
# on that net.

parser = argparse.ArgumentParser(description="antenna values of the block's signal pins, added to its abstract")
parser.add_argument("--odb", required=True)
parser.add_argument("--abstract", required=True, help="LEF written by flow/views/abstract.tcl")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"lef_antenna: {message}")


database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def area(x0, y0, x1, y1):
    return (x1 - x0) * (y1 - y0) / unit ** 2


def routing_order(layer):
    return layer.getRoutingLevel() if layer.getType() == "ROUTING" else -1


# metal per layer and cut area per cut layer of a net's wires, via enclosures included
def wire_areas(net):
    metal = collections.Counter()
    cut = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return metal, cut
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    target = cut if layer.getType() == "CUT" else metal
                    target[layer.getName()] += area(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            else:
                metal[shape.getTechLayer().getName()] += area(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    return metal, cut


def number(value):
    return f"{value:.4f}"


tech = database.getTech()
levels = {layer.getName(): routing_order(layer) for layer in tech.getLayers()}
statements = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    if len(layers) != 1:
        fail(f"pin {name} has shapes on {sorted(layers)}")
    pin_layer = layers.pop()

    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        term = iterm.getMTerm()
        diffusion += sum(value for value, _ in term.getDiffArea())
        model = term.getDefaultAntennaModel()
        if model is not None:
            gate += sum(value for value, _ in model.getGateArea())
    metal, cut = wire_areas(net)

    direction = bterm.getIoType()
    if direction == "INPUT" and gate <= 0:
        fail(f"input {name} reaches no gate with an antenna value")
    if direction == "OUTPUT" and diffusion <= 0:
        fail(f"output {name} has no driver with a diffusion area")
    if not metal:
        fail(f"pin {name} has no wire")

    lines = []
    for layer in sorted(metal, key=levels.get):
        lines.append(f"    ANTENNAPARTIALMETALAREA {number(metal[layer])} LAYER {layer} ;")
    for layer in sorted(cut, key=lambda name: tech.findLayer(name).getNumber()):
        lines.append(f"    ANTENNAPARTIALCUTAREA {number(cut[layer])} LAYER {layer} ;")
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {number(diffusion)} LAYER {pin_layer} ;")
    if gate > 0:
        # cumulative ratio of the block's metal up to the pin layer, without credit for diodes
        below = sum(value for layer, value in metal.items() if levels[layer] <= levels[pin_layer])
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {number(gate)} LAYER {pin_layer} ;")
        lines.append(f"      ANTENNAMAXAREACAR {number(below / gate)} LAYER {pin_layer} ;")
    statements[name] = lines

with open(arguments.abstract) as source:
    text = source.read()

added = set()


def insert(match):
    name = match.group(1)
    if name not in statements:
        return match.group(0)
    added.add(name)
    return match.group(0) + "\n".join(statements[name]) + "\n"


text = re.sub(r"^  PIN (\S+)\n(?:    (?:DIRECTION|USE) [^\n]*\n)+", insert, text, flags=re.M)
missing = sorted(set(statements) - added)
if missing:
    fail(f"pins not found in {arguments.abstract}: {missing}")
if "ANTENNA" in text.split("MACRO", 1)[0]:
    fail("unexpected antenna statements ahead of the macro")

header = "# generated by flow/views/abstract.tcl and scripts/lef_antenna.py from the final layout\n"
with open(arguments.output, "w") as target:
    target.write(header + text)
print(f"antenna values added to {len(added)} signal pins")
