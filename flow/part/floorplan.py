import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
import scan

UTILIZATION = 0.46
ASPECT = 1.3
CORE_WIDTH = 233.064
CORE_HEIGHT = 179.28
SITE = "asap7sc7p5t"
ROW = 0.270
MACRO_GRID = 2.160
SITE_WIDTH = 0.054
MARGIN = 1.08
HALO = 2.0
BAND_MIN = 20.0
SOUTH_MIN = 20.0
OUTER_SHARE = 0.2
PIN_LAYER = "M5"
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
PIN_DEPTH = 0.240

part_dir = os.environ["PART_DIR"]
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(f"{part_dir}/1_synth.v")
design.link("urc_part")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def dbu_of(value):
    return int(round(value * dbu))


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


# scan flops first, so the core is sized on them
swapped = scan.swap_flops(block)

# core size
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

factor_master = block.getDb().findMaster("fakeram_256x128")
sample_master = block.getDb().findMaster("fakeram_256x64")
factor_height = um(factor_master.getHeight())
sample_height = um(sample_master.getHeight())
macro_width = um(factor_master.getWidth())

# The outline was frozen with the RTL, at 46% and 1.3:1 on the synthesized netlist of that time, and
# stands in the limits as the die-area goal, so a later netlist keeps it and the utilization follows.
height = CORE_HEIGHT
width = CORE_WIDTH
start = (cell_area + macro_area) / (width * height)
if abs(start - UTILIZATION) > 0.005 or abs(width / height - ASPECT) > 0.02 or height < factor_height + sample_height + SOUTH_MIN:
    sys.exit(f"floorplan: the frozen core {width} x {height} um no longer suits the netlist ({100 * start:.2f}%)")
print(f"floorplan: {swapped} scan flops, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
      f"core {width:.2f} x {height:.2f} um, utilization {100 * (cell_area + macro_area) / (width * height):.1f}%")

die = (0, 0, width + 2 * MARGIN, height + 2 * MARGIN)
design.evalTclString(
    f"initialize_floorplan -site {SITE} -die_area {{{die[0]} {die[1]} {die[2]} {die[3]}}} "
    f"-core_area {{{MARGIN} {MARGIN} {MARGIN + width} {MARGIN + height}}}")
design.evalTclString("source $::env(MAKE_TRACKS)")

# macro banks by unit and index
banks = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    match = re.search(r"u_(factor_store|sample_buffer)\D*(\d)", name)
    if match is None:
        sys.exit(f"floorplan: macro {name} belongs to no factor or sample bank")
    kind = "F" if match.group(1) == "factor_store" else "S"
    banks[f"{kind}{match.group(2)}"] = inst
missing = sorted({f"{k}{i}" for k in "FS" for i in range(4)} - banks.keys())
if missing:
    print(f"floorplan: no macro for {' '.join(missing)}")

# four columns, factor bank over sample bank, pairs back to back
free = width - 4 * macro_width
outer = max(BAND_MIN + HALO, snap(OUTER_SHARE * free, SITE_WIDTH))
central = free - 2 * outer
if central < 2 * (BAND_MIN + HALO):
    sys.exit(f"floorplan: central band {central:.1f} um is too narrow")
core_x = MARGIN
core_y = MARGIN

# The macro width is no whole number of sites, so the second macro of a pair is
# rounded away from the first to avoid an overlap.
west = snap(outer, SITE_WIDTH)
east = snap(west + 2 * macro_width + central, SITE_WIDTH)
columns = {
    0: (west, "R0"),
    1: (snap_up(west + macro_width, SITE_WIDTH), "MY"),
    2: (east, "R0"),
    3: (snap_up(east + macro_width, SITE_WIDTH), "MY"),
}
# The macro pins lie on M4 every 0.048 um. An origin on a whole number of 2.16 um (eight rows,
# 45 tracks) puts every pin on a track and the macro on the rows.
factor_y = snap(core_y + height - factor_height, MACRO_GRID)
sample_y = snap(factor_y - sample_height, MACRO_GRID)
for index, (offset, orient) in columns.items():
    x = core_x + offset
    for kind, y in (("F", factor_y), ("S", sample_y)):
        inst = banks.get(f"{kind}{index}")
        if inst is None:
            continue
        inst.setOrient(orient)
        inst.setLocation(dbu_of(x), dbu_of(y))
        inst.setPlacementStatus("FIRM")
south_band = sample_y - core_y
print(f"floorplan: bands west {outer:.2f}, central {central:.2f}, east {outer:.2f}, south {south_band:.2f} um")

design.evalTclString(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO}")

# ports on the south edge, west to east: clock and test, scan, ul_, cfg_, re_
groups = [r"clk_core|rst_core_n|test_mode|scan_en$", r"scan_(in|out)\[", r"ul_", r"cfg_", r"re_"]


def port_key(name):
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", name)
    base, bit = match.group(1), int(match.group(2) or -1)
    if base.startswith("scan_"):
        return (bit, base)
    return (base.endswith("data"), base, bit)


ordered = []
for pattern in groups:
    names = sorted((bterm.getName() for bterm in block.getBTerms() if re.match(pattern, bterm.getName())), key=port_key)
    ordered.append(names)
placed = {name for names in ordered for name in names}
others = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed and bterm.getSigType() == "SIGNAL"]
if others:
    sys.exit(f"floorplan: ports in no group: {' '.join(others)}")

gap = 4
slots = sum(len(names) for names in ordered) + gap * (len(ordered) - 1)
span = width - 2 * BAND_MIN
tracks = int(span / PIN_PITCH)
step = tracks // slots
slot = 0
for names in ordered:
    for name in names:
        track = round((MARGIN + BAND_MIN - PIN_OFFSET) / PIN_PITCH) + slot * step
        x = PIN_OFFSET + track * PIN_PITCH
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x:.3f} {PIN_DEPTH / 2:.3f}}} -pin_size {{0.024 {PIN_DEPTH:.3f}}}")
        slot += 1
    slot += gap

design.writeDb(f"{part_dir}/2_floorplan.odb")
