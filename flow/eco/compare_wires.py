import sys
from collections import Counter

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def wiring(net):
    wire = net.getWire()
    data = None
    if wire is not None:
        data = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getTechVia() or box.getBlockVia()
            layer = box.getTechLayer()
            boxes.append((via.getName() if via else layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return data, boxes


def obstructions(block):
    found = Counter()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        found[(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return found


before_path, after_path, changed_path, removed_path = sys.argv[1:5]
with open(changed_path) as changed_file:
    changed = set(changed_file.read().split())
with open(removed_path) as removed_file:
    removed = Counter((fields[0],) + tuple(int(value) for value in fields[1:5])
                      for fields in (line.split() for line in removed_file) if fields)
before = load(before_path)
after = load(after_path)

# every net outside the change, its wire and its special wiring alike
compared = 0
differing = []
for net in before.getNets():
    name = net.getName()
    if name in changed:
        continue
    other = after.findNet(name)
    if other is None or wiring(net) != wiring(other):
        differing.append(name)
    compared += 1
print(f"unchanged nets compared: {compared}, differing: {len(differing)}")
for name in differing[:20]:
    print(f"  differs: {name}")

# obstructions, less those removed over connected spare outputs
start_obstructions = obstructions(before)
missing = removed - start_obstructions
if missing:
    print(f"removed obstructions not in {before_path}: {sorted(missing)[:5]}")
expected = start_obstructions - removed
kept = obstructions(after)
wrong = (kept - expected) + (expected - kept)
print(f"obstructions compared: {sum(expected.values())}, removed: {sum(removed.values())}, differing: {sum(wrong.values())}")
for obstruction in sorted(wrong)[:20]:
    print(f"  differs: obstruction {' '.join(map(str, obstruction))}")
sys.exit(1 if differing or missing or wrong else 0)
