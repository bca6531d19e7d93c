import os
import struct
import sys
import zlib

import numpy as np
from openroad import Design, Tech

SCALE = 4
PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (127, 127, 127),
]
MACRO = (70, 70, 70)
OTHER = (200, 200, 200)
PIN = (220, 0, 0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\0" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database, image = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() * SCALE // dbu + 1
height = die.dy() * SCALE // dbu + 1
pixels = np.full((height, width, 3), 255, dtype=np.uint8)


def fill(box, color):
    x0, x1 = box.xMin() * SCALE // dbu, max(box.xMax() * SCALE // dbu, box.xMin() * SCALE // dbu + 1)
    y0, y1 = box.yMin() * SCALE // dbu, max(box.yMax() * SCALE // dbu, box.yMin() * SCALE // dbu + 1)
    pixels[height - y1:height - y0, x0:x1] = color


# cells coloured by unit, macros dark, pins red
# units are the partition's own instances; tree buffers carry escaped unit names and stay grey
units = sorted({inst.getName().split("/")[0] for inst in block.getInsts()
                if inst.getName().startswith("u_") and "/" in inst.getName()})
colors = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
for inst in block.getInsts():
    if not inst.isPlaced() or inst.getMaster().isBlock():
        continue
    name = inst.getName()
    fill(inst.getBBox(), colors.get(name.split("/")[0], OTHER) if name.startswith("u_") else OTHER)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        box = pin.getBBox()
        pixels[height - 6:height, box.xMin() * SCALE // dbu] = PIN

write_png(image, pixels)
for unit, color in colors.items():
    print(f"picture: {unit} rgb{color}")
