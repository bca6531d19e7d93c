import collections
import sys

import odb

# arguments: the database before the route, the one after it, and the list of routed nets


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def wire_shapes(net):
    shapes = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes[("via", via.getName(), *shape.getViaXY())] += 1
            else:
                shapes[(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] += 1

    # the router's patches, which the path iterator leaves out, each at the last point before it
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return shapes
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            shapes[("patch", decoder.getLayer().getName(), x + x1, y + y1, x + x2, y + y2)] += 1


def special_shapes(net):
    shapes = collections.Counter()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes[("via", via.getName(), *box.getViaXY())] += 1
            else:
                shapes[(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


before = load(sys.argv[1])
after = load(sys.argv[2])
with open(sys.argv[3]) as names:
    routed = {line.strip() for line in names if line.strip()}

compared = 0
shapes = 0
differ = []
for net in before.getNets():
    name = net.getName()
    if name in routed:
        continue
    other = after.findNet(name)
    if other is None:
        differ.append(f"{name} missing")
        continue
    if net.isSpecial() != other.isSpecial():
        differ.append(f"{name} special {net.isSpecial()} before, {other.isSpecial()} after")
        continue
    old = special_shapes(net) if net.isSpecial() else wire_shapes(net)
    new = special_shapes(other) if other.isSpecial() else wire_shapes(other)
    if old != new:
        lost = sum((old - new).values())
        gained = sum((new - old).values())
        differ.append(f"{name} {lost} shapes lost, {gained} gained")
    compared += 1
    shapes += sum(old.values())

unwired = [name for name in sorted(routed) if after.findNet(name) is not None and after.findNet(name).getWire() is None
           and len(after.findNet(name).getITerms()) + len(after.findNet(name).getBTerms()) > 1]
for line in differ[:50]:
    print(f"eco route check: {line}")
for name in unwired:
    print(f"eco route check: routed net {name} has no wire")
print(f"eco route check: {compared} nets outside the routed list compared ({shapes} shapes), {len(differ)} differ; "
      f"{len(routed)} routed nets, {len(unwired)} of them without a wire")
if differ or unwired or compared == 0:
    sys.exit("eco route check: FAIL")
print("eco route check: PASS")
