import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow/part")
import scan

top_dir = os.environ["TOP_DIR"]
channel_um = float(os.environ["TOP_CHANNEL"])

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEFS"].split():
    tech.readLef(lef)
tech.readLef(os.environ["PART_LEF"])
design = Design(tech)
design.readVerilog(f"{top_dir}/1_synth.v")
design.link("urc_top")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# scan flops before anything is placed, as in the partition
swapped = scan.swap_flops(block)
print(f"{swapped} scan flops")


def micron(value):
    return value / dbu


def snap_down(value, grid):
    return value // grid * grid


# partition size comes from its own view
partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
master = partitions[0].getMaster()
width = master.getWidth()
height = master.getHeight()

# x steps keep site and M5 tracks, y steps keep rows
x_grid = 432
y_grid = 270
channel = int(round(channel_um * dbu))

# slots, row 1 north to row 6 south
east_x = snap_down(width + channel, x_grid)
row_y = {6: 0}
for row in (5, 4, 3, 2, 1):
    row_y[row] = snap_down(row_y[row + 1] + height + channel, y_grid)
slots = {f"W{row}": (0, row_y[row]) for row in range(1, 7)}
slots |= {f"E{row}": (east_x, row_y[row]) for row in (4, 5, 6)}
hub = slots.pop("W3")

# the l outline, notched above e4 for the fronthaul mac
die_east = east_x + width
die_north = row_y[1] + height
notch_south = row_y[3]
outline = [(0, 0), (die_east, 0), (die_east, notch_south), (width, notch_south), (width, die_north), (0, die_north)]
# Rows stop two rows short of the horizontal die edges, because pdngen drops the rail vias that would cross the
# edge and leaves those rails open.
inset = 2 * y_grid
core = [(0, inset), (die_east, inset), (die_east, notch_south - inset), (width, notch_south - inset),
        (width, die_north - inset), (0, die_north - inset)]
die_points = " ".join(f"{micron(x):.3f} {micron(y):.3f}" for x, y in outline)
core_points = " ".join(f"{micron(x):.3f} {micron(y):.3f}" for x, y in core)
design.evalTclString(f"initialize_floorplan -die_area {{{die_points}}} -core_area {{{core_points}}} -site asap7sc7p5t")
design.evalTclString(f"source {os.environ['MAKE_TRACKS']}")

# partitions in scan order, snaking down the west column and back up the east one
order = ["W1", "W2", "W4", "W5", "W6", "E6", "E5", "E4"]
orientation = {"W1": "R0", "W2": "R0"}
for inst in partitions:
    index = int(re.findall(r"\d+", inst.getName())[-1])
    slot = order[index]
    inst.setOrient(orientation.get(slot, "MX"))
    inst.setLocation(*slots[slot])
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName()} {slot} {orientation.get(slot, 'MX')} at {micron(slots[slot][0]):.3f} {micron(slots[slot][1]):.3f}")


def bit_order(bterm):
    name = bterm.getName()
    found = re.match(r"(\w+)\[(\d+)\]$", name)
    return (found[1], int(found[2])) if found else (name, 0)


def ports(*patterns):
    chosen = []
    for pattern in patterns:
        chosen += sorted((bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())), key=bit_order)
    return chosen


# ports on M4 tracks along a vertical edge, spread evenly over the hub's span
track_layer = tech.getDB().getTech().findLayer("M4")
track_pitch = 48
track_offset = 12
pin_width = track_layer.getWidth()
pin_depth = 240


def place_on_edge(bterms, edge_x, inward, low, high):
    first = (low - track_offset) // track_pitch + 1
    last = (high - track_offset) // track_pitch
    step = (last - first) // len(bterms)
    start = first + (last - first - step * (len(bterms) - 1)) // 2
    for number, bterm in enumerate(bterms):
        y = track_offset + (start + number * step) * track_pitch
        pin = odb.dbBPin.create(bterm)
        x_low, x_high = (edge_x, edge_x + pin_depth) if inward > 0 else (edge_x - pin_depth, edge_x)
        odb.dbBox.create(pin, track_layer, x_low, y - pin_width // 2, x_high, y + pin_width // 2)
        pin.setPlacementStatus("FIRM")


hub_low = hub[1] + 2 * dbu
hub_high = hub[1] + height - 2 * dbu

# west edge, north to south: fabric, test, core clock and demapper
west = ports(r"ahb_.*", r"clk_fab", r"rst_fab_n", r"test_mode", r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]",
             r"clk_core", r"rst_core_n", r"dm_.*")
place_on_edge(list(reversed(west)), 0, 1, hub_low, hub_high)

# notch's inner edge, facing the mac
uplane = ports(r"uplane_.*")
place_on_edge(list(reversed(uplane)), width, -1, hub_low, hub_high)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise SystemExit(f"ports without a side: {' '.join(unplaced)}")

# routing layers for signals, clock and power stay above
block.setMinRoutingLayer(tech.getDB().getTech().findLayer(os.environ["TOP_MIN_LAYER"]).getRoutingLevel())
block.setMaxRoutingLayer(tech.getDB().getTech().findLayer(os.environ["TOP_MAX_LAYER"]).getRoutingLevel())

# feed lengths from the hub's nearer edge, down the west column and east along the partition's channel
hub_middle = width // 2
for inst in sorted(partitions, key=lambda one: one.getName()):
    pins = [iterm for iterm in inst.getITerms() if re.match(r"(ul|re|cfg)_", iterm.getMTerm().getName())]
    longest = 0
    for iterm in pins:
        box = iterm.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        vertical = hub[1] - y if y < hub[1] else y - (hub[1] + height)
        longest = max(longest, abs(vertical) + abs(x - hub_middle))
    slice_note = "register slice" if longest > 400 * dbu else "direct"
    print(f"feed {inst.getName()} {micron(longest):.0f} um {slice_note}")

print(f"die {micron(die_east):.3f} x {micron(die_north):.3f} um, notch from y {micron(notch_south):.3f}, x {micron(width):.3f}")
print(f"hub at {micron(hub[0]):.3f} {micron(hub[1]):.3f}")
design.writeDb(f"{top_dir}/2_1_floorplan.odb")
