# Run as openroad -python -exit flow/column/check_route.py DATABASE TOP_LAYER
import sys

import odb

database, top_layer = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
top_level = tech.findLayer(top_layer).getRoutingLevel()

# instance boxes, less the depth of their edge pins, which wires must reach
blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
pin_depth = 0
for iterm in blocks[0].getITerms():
    if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
        continue
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            pin_depth = max(pin_depth, max(box.getDX(), box.getDY()))
inner = []
for inst in blocks:
    box = inst.getBBox()
    inner.append((box.xMin() + pin_depth, box.yMin() + pin_depth, box.xMax() - pin_depth, box.yMax() - pin_depth))


def overlaps(rect, area):
    return rect[0] < area[2] and area[0] < rect[2] and rect[1] < area[3] and area[1] < rect[3]


# every signal wire: its layer and whether it enters an instance beyond the pin depth
failures = []
shapes = 0
extent = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            half = layer.getWidth() // 2
            box = extent.setdefault(net.getName(), [x - half, y - half, x + half, y + half])
            box[:] = [min(box[0], x - half), min(box[1], y - half), max(box[2], x + half), max(box[3], y + half)]
            if previous is not None:
                rect = (min(x, previous[0]), min(y, previous[1]), max(x, previous[0]) + 1, max(y, previous[1]) + 1)
                shapes += 1
                if layer.getRoutingLevel() > top_level:
                    failures.append(f"{net.getName()}: wire on {layer.getName()}, above {top_layer}")
                if any(overlaps(rect, area) for area in inner):
                    failures.append(f"{net.getName()}: {layer.getName()} wire over an instance at {x} {y}")
            previous = (x, y)
        elif opcode == odb.dbWireDecoder.RECT and previous is not None:
            # a patch lies around the last point, within a few hundred nanometres
            rect = (previous[0], previous[1], previous[0] + 1, previous[1] + 1)
            if any(overlaps(rect, area) for area in inner):
                failures.append(f"{net.getName()}: {layer.getName()} patch over an instance")

# abutted nets: no wire, and their two pins touch
links = 0
for net in block.getNets():
    iterms = list(net.getITerms())
    if net.getBTerms() or len(iterms) != 2 or not all(iterm.getInst().getMaster().isBlock() for iterm in iterms):
        continue
    links += 1
    first, second = (iterm.getBBox() for iterm in iterms)
    if net.getWire() is not None:
        box = extent.get(net.getName())
        pins = (min(first.xMin(), second.xMin()), min(first.yMin(), second.yMin()), max(first.xMax(), second.xMax()), max(first.yMax(), second.yMax()))
        if box is None or box[0] < pins[0] or box[1] < pins[1] or box[2] > pins[2] or box[3] > pins[3]:
            failures.append(f"{net.getName()}: abutted net has a wire beyond its two pins")
    if not (first.xMin() == second.xMin() and first.xMax() == second.xMax() and (first.yMax() == second.yMin() or second.yMax() == first.yMin())):
        failures.append(f"{net.getName()}: abutted pins do not touch")

for failure in failures[:20]:
    print(f"FAIL: {failure}")
print(f"check_route: {shapes} wire segments, {links} abutted nets, pin depth {pin_depth / block.getDbUnitsPerMicron():.2f} um, {len(failures)} failures")
sys.exit(1 if failures or links == 0 else 0)
