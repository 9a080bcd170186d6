import sys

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


before_path, after_path, changed_path = sys.argv[1:4]
with open(changed_path) as changed_file:
    changed = set(changed_file.read().split())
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
sys.exit(1 if differing else 0)
