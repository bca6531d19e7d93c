#!/usr/bin/env python3
"""Write a port-only LEF of urc_part for the top floorplan while the partition has no floorplan of its own."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("rtl")
parser.add_argument("lef")
parser.add_argument("--width", type=float, default=195.0)
parser.add_argument("--height", type=float, default=150.0)
args = parser.parse_args()

ports = []
header = open(args.rtl).read().split(");", 1)[0]
for direction, msb, lsb, name in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
    if msb:
        ports += [(direction, f"{name}[{bit}]") for bit in range(int(lsb), int(msb) + 1)]
    else:
        ports.append((direction, name))

# pins spread along the south edge on M5 tracks
track = 0.048
step = int(args.width / track / (len(ports) + 1)) * track
lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
         "MACRO urc_part", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
         f"  SIZE {args.width:.3f} BY {args.height:.3f} ;"]
for index, (direction, name) in enumerate(ports):
    x = 0.012 + step * (index + 1)
    lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
              f"      LAYER M5 ;", f"        RECT {x - 0.012:.3f} 0.000 {x + 0.012:.3f} 0.500 ;",
              "    END", f"  END {name}"]

# supply pins as M6 straps across the block
for supply, offset in (("VDD", 2.0), ("VSS", 4.0)):
    lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {'POWER' if supply == 'VDD' else 'GROUND'} ;", "    PORT",
              "      LAYER M6 ;"]
    y = offset
    while y + 0.544 < args.height - 1.0:
        lines.append(f"        RECT 1.000 {y:.3f} {args.width - 1.0:.3f} {y + 0.544:.3f} ;")
        y += 8.64
    lines += ["    END", f"  END {supply}"]

lines += ["  OBS"]
for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
    lines += [f"    LAYER {layer} ;", f"      RECT 0.000 {0.6 if layer == 'M5' else 0.0:.3f} {args.width:.3f} {args.height:.3f} ;"]
lines += ["  END", "END urc_part", "", "END LIBRARY", ""]
open(args.lef, "w").write("\n".join(lines))
