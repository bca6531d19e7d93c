import collections
import glob
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

# Every net that is not routed again becomes a special net whose shapes are special wires, so the
# router takes them as fixed and works on the changed nets alone.
part_dir = os.environ["PART_DIR"]
report_dir = f"{part_dir}/report"
attempt = int(os.environ.get("ECO_ROUTE_ATTEMPT", "1"))
attempts = int(os.environ.get("ECO_ROUTE_ATTEMPTS", "4"))
tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)

# The global router takes a clock net as a leaf, and routes it on the signal layers as the base's
# leaves were routed, only when Liberty marks a register clock pin on it.
for lib in os.environ["SLOW_LIBS"].split() + os.environ["MACRO_LIBS"].split():
    design.evalTclString(f"read_liberty {lib}")

design.readDef(f"{part_dir}/6_2_route_in.def")
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
block = design.getBlock()

# the eco lists the nets of the cells that it removed too, which are gone
with open(f"{report_dir}/6_1_eco_nets.txt") as names:
    listed = {line.strip() for line in names if line.strip()}
released_list = f"{report_dir}/6_2_route_released.txt"
released = set()
if attempt > 1 and os.path.exists(released_list):
    with open(released_list) as names:
        released = {line.strip() for line in names if line.strip()}
elif attempt == 1 and os.path.exists(released_list):
    os.remove(released_list)
changed = {name for name in listed if block.findNet(name) is not None}
routed = changed | {name for name in released if block.findNet(name) is not None}
with open(f"{report_dir}/6_1_eco_cells.txt") as names:
    new_cells = [block.findInst(line.strip()) for line in names if line.strip()]
if None in new_cells:
    sys.exit("eco route: a cell of the eco's list is not in the revision")


# the router writes a name with its escapes doubled
def find_net(name):
    for candidate in (name, name.replace("\\/", "/"), name.replace("\\", "")):
        net = block.findNet(candidate)
        if net is not None:
            return net
    return None


# The path iterator leaves out the router's patches, so they are read from the decoder, each at the
# last point before it.
def patches(wire):
    rects = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return rects
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            rects.append((decoder.getLayer(), x + x1, y + y1, x + x2, y + y2))


# The router reads a special wire of shape NONE as a path that runs on by half its width at both ends,
# so a held wire copied as such looked 9 nm longer on M2 and M3 than it is. Routed wires then met its
# true corners closer than the corner spacing, and its true line ends closer than the end-of-line
# rules allow. Each rectangle is therefore written with a shape that the router truncates, and with
# its direction along a side of even length, which the router takes as the width.
def held_box(swire, layer, x1, y1, x2, y2):
    if (y2 - y1) % 2 == 0 and ((x2 - x1) >= (y2 - y1) or (x2 - x1) % 2):
        direction = odb.dbSBox.HORIZONTAL
    elif (x2 - x1) % 2 == 0:
        direction = odb.dbSBox.VERTICAL
    else:
        sys.exit(f"eco route: {swire.getNet().getName()} has a {layer.getName()} rectangle with two odd sides")
    odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "COREWIRE", direction)


def hold(net):
    wire = net.getWire()
    net.setSpecial()
    if wire is None:
        return 0
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                held_box(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            shapes += 1
    for layer, x1, y1, x2, y2 in patches(wire):
        held_box(swire, layer, x1, y1, x2, y2)
        shapes += 1
    odb.dbWire_destroy(wire)
    return shapes


# A held wire on M1, V1 or M2 under a new cell, or within a track of it, is released, because the router
# cannot move it off the cell's pins: in run 096 the new flop u_regs/last_take_slot[3] stood on a held M2
# wire of net13152, and the checker's marker named that net alone. Clock wires stay held and are counted.
def near_new_cells():
    grid = 5 * block.getDbUnitsPerMicron()
    margin = block.getDbUnitsPerMicron() // 10
    boxes = collections.defaultdict(list)
    for inst in new_cells:
        box = inst.getBBox()
        area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for gx in range(area[0] // grid, area[2] // grid + 1):
            for gy in range(area[1] // grid, area[3] // grid + 1):
                boxes[(gx, gy)].append(area)
    found = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in routed:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        hit = False
        while not hit and paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                layers = [shape.getTechLayer()] if not shape.isVia() else [
                    box.getTechLayer() for box in (shape.getTechVia() or shape.getVia()).getBoxes()]
                if not any(layer is not None and layer.getName() in ("M1", "V1", "M2") for layer in layers):
                    continue
                x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                areas = [area for gx in range(x1 // grid, x2 // grid + 1) for gy in range(y1 // grid, y2 // grid + 1)
                         for area in boxes.get((gx, gy), [])]
                if any(x1 < area[2] and x2 > area[0] and y1 < area[3] and y2 > area[1] for area in areas):
                    hit = True
                if hit:
                    break
        if hit:
            found[net.getName()] = net.getSigType()
    return found


# A clock leaf, whose loads are all register clock pins, is released as a signal net is; in run 096 a new
# flop stood a corner spacing from the held leaf clknet_leaf_276_clk_core_regs. Nets above the leaves
# stay held.
def leaf(name):
    return all(iterm.isOutputSignal() or iterm.getMTerm().getName() == "CLK" for iterm in block.findNet(name).getITerms())


near = near_new_cells()
near_clock = sorted(name for name, kind in near.items() if kind == "CLOCK" and not leaf(name))
near_leaves = sorted(name for name, kind in near.items() if kind == "CLOCK" and leaf(name))
near_signal = sorted(name for name, kind in near.items() if kind != "CLOCK")
routed |= set(near_signal) | set(near_leaves)
print(f"eco route: attempt {attempt}, held wires on M1 to M2 at the {len(new_cells)} new cells: "
      f"{len(near_signal)} signal nets and {len(near_leaves)} clock leaves released, "
      f"{len(near_clock)} clock nets above the leaves kept ({' '.join(near_clock)})")

# held nets, and the routed ones without their old wires
held = set()
shapes = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getName() in routed:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    shapes += hold(net)
    held.add(net.getName())
print(f"eco route: attempt {attempt}, {len(routed)} nets to route ({len(listed - changed)} listed nets removed, "
      f"{len(routed - changed)} released), {len(held)} held as special wires with {shapes} shapes")

# guides, with the layers and derating of the base's global route
design.evalTclString("set_routing_layers -signal M2-M6 -clock M4-M6")
design.evalTclString("set_global_routing_layer_adjustment M2-M6 0.25")
design.evalTclString("global_route -congestion_iterations 100 -verbose")

# A Tcl error inside evalTclString is only logged, so the router's stop is caught in Tcl.
drc_report = f"{report_dir}/6_2_route_drc.rpt"
for name in glob.glob(f"{drc_report}*"):
    os.remove(name)
stopped = design.evalTclString(
    f"if {{[catch {{detailed_route -output_drc {drc_report} -output_maze {part_dir}/log/6_2_maze.log "
    f"-drc_report_iter_step 5 -droute_end_iter 10 -verbose 1}} message]}} {{set message}} else {{set message {{}}}}")
markers = open(drc_report).read() if os.path.exists(drc_report) else ""
violations = markers.count("violation type:")
print(f"eco route: attempt {attempt}, {violations} router violations" + (f", router stopped: {stopped}" if stopped else ""))

# The router cannot move a held wire, so a short with one outlasts every iteration, and a pin that
# only a held wire could reach stops it (DRT-1231). The held nets that it names are then released and
# routed with the others in a fresh session, because a second global route in the same session left
# their guides off their pins (DRT-0218). Clock nets are never released, so the tree keeps its wires.
named = set()
for name in re.findall(r"net:?\s*(\S+)", stopped + markers):
    net = find_net(name)
    if net is not None and net.getName() in held and net.getSigType() != "CLOCK":
        named.add(net.getName())
if named:
    print(f"eco route: attempt {attempt}, held nets named by the router: {' '.join(sorted(named))}")
if named and attempt < attempts:
    with open(released_list, "w") as output:
        output.write("".join(f"{name}\n" for name in sorted(released | named)))
    sys.stdout.flush()
    os.environ["ECO_ROUTE_ATTEMPT"] = str(attempt + 1)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-threads", os.environ["THREADS"], __file__])
if stopped:
    sys.exit(f"eco route: detailed route failed: {stopped}")


def layer_rule(decoder):
    if decoder.peek() != odb.dbWireDecoder.RULE:
        return None
    decoder.next()
    rule = decoder.getRule()
    return [rule.getNonDefaultRule().getName(), rule.getLayer().getName()]


# the routed nets' wiring by name, for the splice into the revision's database
def wiring(net):
    wire = net.getWire()
    if wire is None:
        return []
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        junction = decoder.getJunctionId()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return steps
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(["path", decoder.getLayer().getName(), str(decoder.getWireType()), layer_rule(decoder)])
        elif opcode == odb.dbWireDecoder.JUNCTION:
            start = decoder.getJunctionValue()
            kind = str(decoder.getWireType())
            rule = layer_rule(decoder)
            following = decoder.next()
            if following == odb.dbWireDecoder.POINT_EXT:
                steps.append(["junction", start, kind, rule, decoder.getPoint_ext()[2], decoder.getJunctionId()])
            elif following == odb.dbWireDecoder.POINT:
                steps.append(["junction", start, kind, rule, None, decoder.getJunctionId()])
            else:
                raise RuntimeError(f"eco route: {net.getName()} has a junction without its point")
        elif opcode == odb.dbWireDecoder.POINT:
            steps.append(["point", *decoder.getPoint(), junction])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            steps.append(["point_ext", *decoder.getPoint_ext(), junction])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(["tech_via", decoder.getTechVia().getName(), junction])
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append(["via", decoder.getVia().getName(), junction])
        elif opcode == odb.dbWireDecoder.RECT:
            # getRect has no Python form, and its four offsets are the data from the opcode on
            steps.append(["rect", *[wire.getData(junction + index) for index in range(4)]])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            steps.append(["iterm", iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif opcode == odb.dbWireDecoder.BTERM:
            steps.append(["bterm", decoder.getBTerm().getName()])
        else:
            raise RuntimeError(f"eco route: {net.getName()} has wire opcode {opcode}, which the splice does not take")


vias = {}
for via in block.getVias():
    vias[via.getName()] = [[box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                           for box in via.getBoxes()]
nets = {name: wiring(block.findNet(name)) for name in sorted(routed)}
unwired = [name for name, steps in nets.items()
           if not steps and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
print(f"eco route: {len(nets)} nets routed, {len(unwired)} of them with two or more pins left without wires")
if unwired:
    sys.exit(f"eco route: left without wires: {' '.join(unwired)}")
with open(f"{part_dir}/6_2_route_wires.json", "w") as output:
    json.dump({"nets": nets, "vias": vias}, output)
with open(f"{report_dir}/6_2_route_nets.txt", "w") as output:
    output.write("".join(f"{name}\n" for name in sorted(routed)))

# the splice and its check run in a session of their own, with this one's memory given back
sys.stdout.flush()
os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-threads", os.environ["THREADS"],
                       os.path.join(os.path.dirname(__file__), "eco_route_splice.py")])
