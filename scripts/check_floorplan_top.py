"""Hold the top's floorplan, scan chains and flow settings to the floorplan and scan targets.

Run under OpenROAD's Python:
    openroad -python -exit -no_init scripts/check_floorplan_top.py build/urc_top/3_place.odb
"""

import re
import sys
from pathlib import Path

import odb

CHANNEL_LIMIT_UM = 12.0
SLOT_ORDER = ["W1", "W2", "W4", "W5", "W6", "E6", "E5", "E4"]
CHAINS = 16
RESET_SYNCHRONIZERS = r"u_(core|fab)_reset/"
FIRST_STAGE = r"(^|/)stage1(\[|\$|$)"
WEST_EDGE_PORTS = r"(dm_|ahb_|clk_|rst_|scan_|test_mode)"
NOTCH_PORTS = r"uplane_"

failures = []


def expect(condition, text):
    print(("ok   " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"export\s+(TOP_\w+)\s*:?=\s*(.*)", line)
        if match:
            found[match[1]] = match[2].strip()
    return found


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
channel_limit = int(CHANNEL_LIMIT_UM * dbu)


def um(value):
    return f"{value / dbu:.3f}"


# flow settings
flow = settings("flow/top/top.mk")
expect(float(flow["TOP_CHANNEL"]) <= CHANNEL_LIMIT_UM, f"channel setting {flow['TOP_CHANNEL']} um at most {CHANNEL_LIMIT_UM:g}")
expect(flow["TOP_MAX_LAYER"] == "M7", f"signal layers end at {flow['TOP_MAX_LAYER']}, planned M7")
expect(flow["TOP_POWER_LAYERS"].split() == ["M8", "M9"], f"power mesh on {flow['TOP_POWER_LAYERS']}, planned M8 M9")

# partitions and their size
partitions = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
expect(len(partitions) == 8, f"{len(partitions)} partitions placed, 8 planned")
masters = {inst.getMaster().getName() for inst in partitions.values()}
expect(len(masters) == 1, f"one partition master ({' '.join(sorted(masters))})")
master = next(iter(partitions.values())).getMaster()
width = master.getWidth()
height = master.getHeight()
ratio = width / height
expect(1.2 <= ratio <= 1.4, f"partition {um(width)} x {um(height)} um, aspect {ratio:.2f}, planned 1.3")

# l outline
outline = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
die = block.getDieArea()
die_width = die.xMax() - die.xMin()
die_height = die.yMax() - die.yMin()
expect(len(set(outline)) == 6, f"die outline has {len(set(outline))} corners, an L has 6")
expect(2 * width <= die_width <= 2 * width + channel_limit, f"die width {um(die_width)} um, at most 2w + 12 = {um(2 * width + channel_limit)}")
expect(6 * height <= die_height <= 6 * height + 5 * channel_limit, f"die height {um(die_height)} um, at most 6h + 60 = {um(6 * height + 5 * channel_limit)}")
inner = [(x, y) for x, y in outline if die.xMin() < x < die.xMax() and die.yMin() < y < die.yMax()]
expect(len(inner) == 1, f"one inner corner of the notch, found {len(inner)}")
notch_x, notch_y = inner[0] if inner else (0, 0)
expect((die.xMax(), die.yMax()) not in outline, "north-east corner is notched out")
expect(notch_x == die.xMin() + width, f"notch's inner edge at x {um(notch_x)} um, the west column's east side")

# slots
west = sorted((inst for inst in partitions.values() if inst.getBBox().xMin() == die.xMin()), key=lambda inst: -inst.getBBox().yMin())
east = sorted((inst for inst in partitions.values() if inst.getBBox().xMax() == die.xMax()), key=lambda inst: -inst.getBBox().yMin())
expect(len(west) == 5 and len(east) == 3, f"{len(west)} partitions on the west edge and {len(east)} on the east edge, planned 5 and 3")
slots = dict(zip(["W1", "W2", "W4", "W5", "W6"], west)) | dict(zip(["E4", "E5", "E6"], east))

for slot, inst in slots.items():
    planned = "R0" if slot in ("W1", "W2") else "MX"
    expect(inst.getOrient() == planned, f"{slot} holds {inst.getName()} placed {inst.getOrient()}, planned {planned}")
    expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{slot} is fixed ({inst.getPlacementStatus()})")
for number, slot in enumerate(SLOT_ORDER):
    name = slots[slot].getName() if slot in slots else "nothing"
    expect(int(re.findall(r"\d+", name)[-1] if name != "nothing" else -1) == number, f"u_part{number} in {slot} ({name})")

# channels and the hub
if len(west) == 5 and len(east) == 3:
    boxes = {slot: inst.getBBox() for slot, inst in slots.items()}
    for upper, lower in (("W1", "W2"), ("W4", "W5"), ("W5", "W6"), ("E4", "E5"), ("E5", "E6")):
        gap = boxes[upper].yMin() - boxes[lower].yMax()
        expect(0 < gap <= channel_limit, f"channel {upper}/{lower} {um(gap)} um")
    gap = boxes["E4"].xMin() - boxes["W4"].xMax()
    expect(0 < gap <= channel_limit, f"channel between the columns {um(gap)} um")
    for row in ("4", "5", "6"):
        expect(boxes["W" + row].yMin() == boxes["E" + row].yMin(), f"E{row} level with W{row}")
    hub = boxes["W2"].yMin() - boxes["W4"].yMax()
    expect(height < hub <= height + 2 * channel_limit, f"hub slot W3 with its channels {um(hub)} um tall")
    gap = notch_y - boxes["E4"].yMax()
    expect(0 < gap <= channel_limit, f"notch starts {um(gap)} um above E4")
    expect(boxes["W6"].yMin() == die.yMin() and boxes["W1"].yMax() == die.yMax(), "west column spans the die")

# port sides
misplaced = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
    if re.match(NOTCH_PORTS, name):
        on_side = [box.xMax() == notch_x and notch_y <= box.yMin() and box.yMax() <= die.yMax() for box in boxes]
    elif re.match(WEST_EDGE_PORTS, name):
        on_side = [box.xMin() == die.xMin() for box in boxes]
    else:
        on_side = []
    layers = {box.getTechLayer().getName() for box in boxes}
    if not on_side or not all(on_side) or not layers <= {"M4", "M6"}:
        misplaced.append(name)
uplane = sum(1 for bterm in block.getBTerms() if re.match(NOTCH_PORTS, bterm.getName()))
expect(uplane == 147, f"{uplane} uplane_ ports on the notch's inner edge")
expect(not misplaced, f"other ports on the west edge, all on M4 or M6 ({len(misplaced)} misplaced: {' '.join(misplaced[:5])})")

# routing layers
top = block.getMaxRoutingLayer()
bottom = block.getMinRoutingLayer()
expect(top == tech.findLayer("M7").getRoutingLevel(), f"signal routing up to routing level {top}, planned M7")
expect(bottom >= tech.findLayer("M1").getRoutingLevel(), f"signal routing from routing level {bottom}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        # via stacks leave small landing patches on the layers between, marked as fill
        used = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                if not box.isVia() and box.getWireShapeType() != "DRCFILL"}
        expect({"M8", "M9"} <= used, f"{net.getName()} mesh on M8 and M9 ({' '.join(sorted(used))})")
        expect(used <= {"M1", "M2", "M7", "M8", "M9"}, f"{net.getName()} stays off the partitions' signal layers M3 to M6")

# placement
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
expect(not unplaced, f"every instance placed ({len(unplaced)} not)")


# scan
def driver(net):
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return inputs[0] if inputs else None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return drivers[0]
        net = inst.findITerm("A").getNet()
    return None


def clock_port(net):
    while net is not None and not net.getBTerms():
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        net = drivers[0].findITerm("CLK" if drivers[0].getMaster().getName().startswith("ICG") else "A").getNet()
    return net.getBTerms()[0].getName() if net is not None else None


def named(item):
    if item is None:
        return "nothing"
    if isinstance(item, odb.dbBTerm):
        return item.getName()
    return f"{item.getInst().getName()}/{item.getMTerm().getName()}"


flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts()
         if re.match(r"(DFF|DHL|DLH)", inst.getMaster().getName()) and not re.match(RESET_SYNCHRONIZERS, inst.getName())]
expect(flops and not plain, f"{len(flops)} scan flops, every flop outside the reset synchronizers ({len(plain)} not: {' '.join(plain[:3])})")
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
enables = {named(driver(inst.findITerm("SE").getNet())) for inst in list(flops.values()) + gates}
expect(enables == {"scan_en"}, f"scan and clock gate test enables driven from {' '.join(sorted(enables))}")

visited = []
lengths = []
for index in range(CHAINS):
    links = [(f"u_part7/scan_out[{index}]", block.findBTerm(f"scan_out[{index}]").getNet())]
    links += [(f"u_part{number - 1}/scan_out[{index}]", block.findInst(f"u_part{number}").findITerm(f"scan_in[{index}]").getNet())
              for number in range(1, 8)]
    wrong = [f"{named(driver(net))} for {expected}" for expected, net in links if named(driver(net)) != expected]
    expect(not wrong, f"chain {index} through u_part0 to u_part7 in order" + (f" ({'; '.join(wrong)})" if wrong else ""))

    # back from u_part0 through top flops and lockup latches to the chain's port
    item = driver(block.findInst("u_part0").findITerm(f"scan_in[{index}]").getNet())
    length = 0
    problems = []
    seen = set()
    if isinstance(item, odb.dbBTerm) or item is None or item.getInst().getName() not in flops:
        problems.append(f"{named(item)} drives u_part0, not a top scan flop")
    elif re.search(FIRST_STAGE, item.getInst().getName()):
        problems.append(f"chain ends on the synchronizer stage {item.getInst().getName()}")
    elif clock_port(item.getInst().findITerm("CLK").getNet()) != "clk_core":
        problems.append(f"chain leaves the top from {item.getInst().getName()}, not clocked by clk_core")
    while item is not None and not isinstance(item, odb.dbBTerm):
        inst = item.getInst()
        if inst.getName() in seen:
            problems.append(f"loops at {inst.getName()}")
            break
        seen.add(inst.getName())
        if inst.getMaster().getName().startswith("DLL"):
            source = driver(inst.findITerm("D").getNet())
            launch = source.getInst().findITerm("CLK").getNet() if source is not None and not isinstance(source, odb.dbBTerm) else None
            if launch is None or clock_port(launch) != clock_port(inst.findITerm("CLK").getNet()):
                problems.append(f"lockup {inst.getName()} on another clock than the flop before it")
            elif re.search(FIRST_STAGE, source.getInst().getName()):
                problems.append(f"segment ends on the synchronizer stage {source.getInst().getName()}")
            item = source
        elif inst.getName() in flops:
            visited.append(inst.getName())
            length += 1
            item = driver(inst.findITerm("SI").getNet())
        else:
            problems.append(f"{named(item)} drives the chain")
            break
    if item is None or named(item) != f"scan_in[{index}]":
        problems.append(f"starts at {named(item)}")
    expect(not problems, f"chain {index} from scan_in[{index}] through {length} top flops to u_part0" +
           (f" ({'; '.join(problems[:2])})" if problems else ""))
    lengths.append(length)
twice = len(visited) - len(set(visited))
expect(set(visited) == set(flops) and not twice,
       f"every top scan flop on exactly one chain ({len(set(visited))} of {len(flops)}, {twice} twice)")
print(f"chains: {len(lengths)}, {min(lengths)} to {max(lengths)} top flops")

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
