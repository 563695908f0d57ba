#!/usr/bin/env python3
# Floorplan picture from a DEF

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image_file", help="PPM picture")
parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
parser.add_argument("--clock", action="append", default=[], help="instance pattern of the clock tree's top")
parser.add_argument("--spare", default="spare_*", help="instance pattern of the spare cells")
parser.add_argument("--scale", type=float, default=1.6, help="pixels per um")
parser.add_argument("--bin", type=float, default=3.0, help="cell density bin in um")
args = parser.parse_args()

# Read the macro sizes
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# Read the die, regions and placed components
units = 1000.0
die = None
regions = []
components = []
section = None
pending = ""
component_re = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
region_re = re.compile(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(args.def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif words[0] in ("REGIONS", "COMPONENTS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section:
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            text, pending = pending, ""
            if section == "REGIONS":
                match = region_re.search(text)
                if match:
                    box = [float(v) / units for v in match.groups()[1:]]
                    regions.append((match.group(1), box))
            else:
                match = component_re.search(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x) / units, float(y) / units, orient))

if die is None:
    sys.exit("floorplan_image: no DIEAREA in " + args.def_file)
if not components:
    sys.exit("floorplan_image: no placed components in " + args.def_file)
print(f"floorplan_image: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
      f"{len(components)} components, {len(regions)} regions")

# Draw the strip lying down, south end on the left
width = die[3] - die[1]
height = die[2] - die[0]
scale = args.scale
margin = 6
canvas_w = int(2 * margin + width * scale) + 1
canvas_h = int(2 * margin + height * scale) + 1
pixels = bytearray(b"\xff" * (canvas_w * canvas_h * 3))


def box(x, y, w, h):
    left = margin + (y - die[1]) * scale
    top = margin + (x - die[0]) * scale
    return int(round(left)), int(round(top)), int(round(left + h * scale)), int(round(top + w * scale))


def paint(px, py, color, alpha=1.0):
    if 0 <= px < canvas_w and 0 <= py < canvas_h:
        at = 3 * (py * canvas_w + px)
        for k in range(3):
            pixels[at + k] = int(pixels[at + k] * (1 - alpha) + color[k] * alpha)


def fill(x, y, w, h, color, alpha=1.0):
    x0, y0, x1, y1 = box(x, y, w, h)
    for py in range(y0, max(y1, y0 + 1)):
        for px in range(x0, max(x1, x0 + 1)):
            paint(px, py, color, alpha)


def outline(x, y, w, h, color, dash=0):
    x0, y0, x1, y1 = box(x, y, w, h)
    for px in range(x0, x1 + 1):
        if not dash or (px // dash) % 2 == 0:
            paint(px, y0, color)
            paint(px, y1, color)
    for py in range(y0, y1 + 1):
        if not dash or (py // dash) % 2 == 0:
            paint(x0, py, color)
            paint(x1, py, color)


physical = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")

# Shade the standard cells by density
bins = {}
for name, master, x, y, orient in components:
    if master in sizes or master.startswith(physical) or name.startswith("PHY_"):
        continue
    key = (int((x - die[0]) / args.bin), int((y - die[1]) / args.bin))
    bins[key] = bins.get(key, 0) + 1
peak = max(bins.values()) if bins else 1
for (i, j), count in bins.items():
    fill(die[0] + i * args.bin, die[1] + j * args.bin, args.bin, args.bin, (90, 90, 90),
         0.1 + 0.6 * count / peak)

# Partitions and macros
for name, master, x, y, orient in components:
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if master == "l2c_bank":
        fill(x, y, w, h, (200, 220, 245))
        outline(x, y, w, h, (30, 60, 130))
    else:
        fill(x, y, w, h, (245, 195, 120))
        outline(x, y, w, h, (170, 100, 0))

# Regions, dashed
for name, (x0, y0, x1, y1) in regions:
    outline(x0, y0, x1 - x0, y1 - y0, (20, 150, 80), dash=4)

# Spare cells and the clock tree's top
spares = [c for c in components if fnmatch.fnmatch(c[0], args.spare)]
clocks = [c for c in components if any(fnmatch.fnmatch(c[0], p) for p in args.clock)]
for name, master, x, y, orient in spares:
    fill(x - 0.5, y - 0.5, 1.0, 1.0, (0, 160, 0))
for name, master, x, y, orient in clocks:
    fill(x - 1.2, y - 1.2, 2.4, 2.4, (220, 0, 0))
print(f"floorplan_image: {len(spares)} spare cells, {len(clocks)} clock cells marked")

# Die edge
outline(die[0], die[1], height, width, (0, 0, 0))

with open(args.image_file, "wb") as out:
    out.write(f"P6 {canvas_w} {canvas_h} 255\n".encode())
    out.write(pixels)
print(f"floorplan_image: wrote {args.image_file}, {canvas_w} x {canvas_h} pixels")
