import ast
import os
import re
import sys

import odb

part_dir = os.environ.get("PART_DIR", "build/urc_part")
floorplan_db = sys.argv[1] if len(sys.argv) > 1 else f"{part_dir}/2_floorplan.odb"
placed_db = sys.argv[2] if len(sys.argv) > 2 else f"{part_dir}/4_place.odb"

UTILIZATION = (0.455, 0.465)
ASPECT = (1.28, 1.32)
BAND_MIN = 20.0
HALO_MIN = 2.0
CHAINS = 16
TOP_LAYER = "M6"
ORIENTS = {0: "R0", 1: "MY", 2: "R0", 3: "MY"}

failures = []


def check(condition, message):
    print(("ok   " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


# flow settings
settings = {}
for node in ast.parse(open("flow/part/floorplan.py").read()).body:
    if isinstance(node, ast.Assign) and isinstance(node.value, ast.Constant):
        settings[node.targets[0].id] = node.value.value
check(settings.get("UTILIZATION") == 0.46, f"floorplan utilization setting {settings.get('UTILIZATION')}")
check(settings.get("ASPECT") == 1.3, f"floorplan aspect setting {settings.get('ASPECT')}")
check(settings.get("PIN_LAYER") == "M5", f"pin layer setting {settings.get('PIN_LAYER')}")
check(settings.get("BAND_MIN", 0) >= BAND_MIN, f"logic band setting {settings.get('BAND_MIN')} um")
check(settings.get("HALO", 0) >= HALO_MIN, f"macro halo setting {settings.get('HALO')} um")
layers = re.findall(r"-(signal|clock) M(\d)-M(\d)", open("flow/common/load.tcl").read())
check(layers and all(int(top) <= int(TOP_LAYER[1:]) for _, _, top in layers), f"routing layers {layers} within {TOP_LAYER}")

# starting utilization, synthesized cells with scan flops
block = load(floorplan_db)
core = microns(block, block.getCoreArea())
width, height = core[2] - core[0], core[3] - core[1]
area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_WELLTAP":
        continue
    area += master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
start = area / (width * height)
check(UTILIZATION[0] <= start <= UTILIZATION[1], f"starting utilization {100 * start:.2f}%")
check(ASPECT[0] <= width / height <= ASPECT[1], f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
check(not any(inst.getMaster().getName().startswith("DFFHQN") and "u_reset_sync" not in inst.getName()
              for inst in block.getInsts()), "every flop outside the reset synchronizer is a scan flop")

# placed design
block = load(placed_db)
core = microns(block, block.getCoreArea())
die = microns(block, block.getDieArea())
scale = block.getDbUnitsPerMicron()
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.search(r"u_(factor_store|sample_buffer)\D*(\d)", inst.getName())
        macros[("F" if match.group(1) == "factor_store" else "S") + match.group(2)] = inst
check(sorted(macros) == sorted(f"{k}{i}" for k in "FS" for i in range(4)), f"banks {' '.join(sorted(macros))}")

rows = list(block.getRows())
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
origin = block.getCoreArea()
for name, inst in sorted(macros.items()):
    box = microns(block, inst.getBBox())
    column = int(name[1])
    x, y = inst.getLocation()
    check(inst.getOrient() == ORIENTS[column], f"{name} orientation {inst.getOrient()}")
    check((x - origin.xMin()) % site_width == 0 and (y - origin.yMin()) % row_height == 0, f"{name} on the placement grid")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed ({inst.getPlacementStatus()})")

    # the pin edge is the west edge in R0 and the east edge in MY
    pin_x = box[0] if inst.getOrient() == "R0" else box[2]
    facing = [core[0] if inst.getOrient() == "R0" else core[2]]
    for other in macros.values():
        other_box = microns(block, other.getBBox())
        if other is inst or other_box[3] <= box[1] or other_box[1] >= box[3]:
            continue
        if inst.getOrient() == "R0" and other_box[2] <= pin_x:
            facing.append(other_box[2])
        if inst.getOrient() == "MY" and other_box[0] >= pin_x:
            facing.append(other_box[0])
    band = min(abs(pin_x - edge) for edge in facing)
    check(band >= BAND_MIN, f"{name} pin edge faces {band:.1f} um of logic")
boxes = {name: microns(block, inst.getBBox()) for name, inst in macros.items()}
outside = [name for name, box in boxes.items() if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
check(not outside, f"macros inside the core ({' '.join(outside)})")
overlaps = [f"{a}/{b}" for a in boxes for b in boxes if a < b and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
            and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
check(not overlaps, f"macros overlap nothing ({' '.join(overlaps)})")
for column in range(4):
    factor, sample = microns(block, macros[f"F{column}"].getBBox()), microns(block, macros[f"S{column}"].getBBox())
    check(factor[1] >= sample[3] and factor[0] == sample[0], f"column {column}: factor bank over sample bank")

# keep-outs around the macros: no row in any, and no cell once the placement is legal
def near_macro(box):
    for macro in macros.values():
        outline = microns(block, macro.getBBox())
        if box[0] < outline[2] + HALO_MIN - 1e-6 and box[2] > outline[0] - HALO_MIN + 1e-6 and \
                box[1] < outline[3] + HALO_MIN - 1e-6 and box[3] > outline[1] - HALO_MIN + 1e-6:
            return True
    return False


row_hits = [row.getName() for row in rows if near_macro(microns(block, row.getBBox()))]
check(not row_hits, f"no row within {HALO_MIN} um of a macro ({len(row_hits)} found)")
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()
         and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
legal = all((inst.getLocation()[0] - origin.xMin()) % site_width == 0 and
            (inst.getLocation()[1] - origin.yMin()) % row_height == 0 for inst in cells)
if legal:
    near = [inst.getName() for inst in cells if near_macro(microns(block, inst.getBBox()))]
    check(not near, f"no cell within {HALO_MIN} um of a macro ({len(near)} found{': ' + near[0] if near else ''})")
else:
    print("note cells are not legalized yet, so only the rows are held to the keep-outs")

# pins
wrong = []
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if layer != TOP_LAYER:
                    wrong.append(bterm.getName())
            elif layer != "M5" or box.yMin() / scale > die[1] + 1e-6:
                wrong.append(bterm.getName())
check(not wrong, f"signal pins on the south edge on M5, supply pins on {TOP_LAYER} ({' '.join(wrong[:5])})")
order = []
for bterm in block.getBTerms():
    if bterm.getSigType() == "SIGNAL" and bterm.getBPins():
        box = bterm.getBPins()[0].getBBox()
        name = bterm.getName()
        if name in ("clk_core", "rst_core_n", "test_mode", "scan_en"):
            group = "clock"
        else:
            group = re.sub(r"_(in|out)\[.*", "", name).split("_")[0]
        order.append((box.xMin(), group))
groups = [group for index, (_, group) in enumerate(sorted(order)) if index == 0 or group != sorted(order)[index - 1][1]]
check(len(groups) == len(set(groups)), f"pins grouped by interface, west to east: {' '.join(groups)}")

# scan chains
flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}


def source_port(net):
    while net is not None and not net.getBTerms():
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not re.match(r"BUF", drivers[0].getInst().getMaster().getName()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return net.getBTerms()[0].getName() if net is not None else None


enable_nets = {inst.findITerm("SE").getNet() for inst in flops.values()}
sources = {source_port(net) for net in enable_nets}
check(sources == {"scan_en"}, f"scan enables driven from {sorted(map(str, sources))}")
visited = set()
lengths = []
for index in range(CHAINS):
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    latch = None
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        latch = drivers[0].getInst() if drivers else None
        if latch is None or not re.match(r"BUF", latch.getMaster().getName()):
            break
        net = latch.findITerm("A").getNet()
    if latch is None or not latch.getMaster().getName().startswith("DLL"):
        check(False, f"chain {index} ends on a lockup latch")
        continue
    length = 0
    net = latch.findITerm("D").getNet()
    last = None
    while net is not None and not net.getBTerms():
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not driver:
            break
        inst = driver[0].getInst()
        if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            net = inst.findITerm("A").getNet()
            continue
        if inst.getName() not in flops:
            break
        last = last or inst
        visited.add(inst.getName())
        length += 1
        net = inst.findITerm("SI").getNet()
    starts = net is not None and any(bterm.getName() == f"scan_in[{index}]" for bterm in net.getBTerms())
    if not starts:
        check(False, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]")
    if last is not None and re.search(r"(^|/)stage1(\[|\$|$)", last.getName()):
        check(False, f"chain {index} ends on a synchronizer's first stage")
    lengths.append(length)
check(visited == set(flops), f"every scan flop on a chain ({len(visited)} of {len(flops)})")
check(len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1,
      f"{len(lengths)} chains from scan_in to a lockup latch at scan_out, {min(lengths, default=0)} to {max(lengths, default=0)} flops")

print(f"check_floorplan: {len(failures)} failed")
sys.exit(1 if failures else 0)
