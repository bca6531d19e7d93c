import struct
import sys
import zlib

import numpy as np
from openroad import Design, Tech

SCALE = 2
PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75), (227, 119, 194)]
PARTITION = (90, 90, 90)
TAP = (215, 215, 215)
NOTCH = (30, 30, 30)
PIN = (220, 0, 0)


def write_png(path, pixels):
    rows = b"".join(b"\0" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() * SCALE // dbu + 1
height = die.dy() * SCALE // dbu + 1
pixels = np.full((height, width, 3), NOTCH, dtype=np.uint8)


def fill(x_low, y_low, x_high, y_high, color):
    x_low = max(x_low, 0)
    x0, x1 = x_low * SCALE // dbu, max(x_high * SCALE // dbu, x_low * SCALE // dbu + 1)
    y0, y1 = y_low * SCALE // dbu, max(y_high * SCALE // dbu, y_low * SCALE // dbu + 1)
    pixels[height - y1:height - y0, x0:x1] = color


# the l in white, rows light
for row in block.getRows():
    box = row.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (250, 250, 250))

# partitions dark, the top's cells coloured by unit
units = {"u_parser": 0, "u_merge": 1, "u_bridge": 2, "g_feed": 3, "u_regs": 4}
for inst in block.getInsts():
    box = inst.getBBox()
    name = inst.getName()
    if inst.getMaster().isBlock():
        color = PARTITION
    elif inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP"):
        color = TAP
    else:
        unit = next((index for prefix, index in units.items() if name.startswith(prefix)), 5)
        color = PALETTE[unit]
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)

# signal ports drawn wider than they are
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        fill(box.xMin() - 2 * dbu, box.yMin(), box.xMax() + 2 * dbu, box.yMax() + dbu // 4, PIN)

write_png(sys.argv[2], pixels)
for unit, index in units.items():
    print(f"picture: {unit} rgb{PALETTE[index]}")
