#!/usr/bin/env python3
"""Partition abstract: open the way into the edge pins."""

# The abstract covers each routing layer of the partition with one
# obstruction over the whole outline, which also covers the signal pins on
# the outline's edges, so the top's router finds no way into them. Each such
# obstruction is cut into an inner block and four edge bands, and every band
# leaves a notch around each signal pin on that edge and layer.

import re
import sys

NOTCH_SIDE = 0.1
BAND_DEPTH = 0.25


def read_pins(text):
    pins = []
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\s)", text, re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer:
                pins.append((layer, tuple(float(value) for value in found.groups())))
    return pins


def free_intervals(low, high, notches):
    pieces = []
    start = low
    for notch_low, notch_high in sorted(notches):
        if notch_low > start:
            pieces.append((start, min(notch_low, high)))
        start = max(start, notch_high)
    if start < high:
        pieces.append((start, high))
    return [(a, b) for a, b in pieces if b - a > 1e-6]


def carve(box, width, height, pins):
    x0, y0, x1, y1 = box
    edge = 0.001
    south, north, west, east = [], [], [], []
    for px0, py0, px1, py1 in pins:
        if py0 <= edge:
            south.append((px0 - NOTCH_SIDE, px1 + NOTCH_SIDE))
        elif py1 >= height - edge:
            north.append((px0 - NOTCH_SIDE, px1 + NOTCH_SIDE))
        elif px0 <= edge:
            west.append((py0 - NOTCH_SIDE, py1 + NOTCH_SIDE))
        elif px1 >= width - edge:
            east.append((py0 - NOTCH_SIDE, py1 + NOTCH_SIDE))
    rects = [(x0 + BAND_DEPTH, y0 + BAND_DEPTH, x1 - BAND_DEPTH, y1 - BAND_DEPTH)]
    rects += [(a, y0, b, y0 + BAND_DEPTH) for a, b in free_intervals(x0, x1, south)]
    rects += [(a, y1 - BAND_DEPTH, b, y1) for a, b in free_intervals(x0, x1, north)]
    rects += [(x0, a, x0 + BAND_DEPTH, b) for a, b in free_intervals(y0 + BAND_DEPTH, y1 - BAND_DEPTH, west)]
    rects += [(x1 - BAND_DEPTH, a, x1, b) for a, b in free_intervals(y0 + BAND_DEPTH, y1 - BAND_DEPTH, east)]
    return rects


def main(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = read_pins(text)
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    lines = text[start:end].splitlines()
    out = []
    layer = None
    carved = 0
    for line in lines:
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            out.append(line)
            continue
        found = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        layer_pins = [rect for pin_layer, rect in pins if pin_layer == layer]
        box = tuple(float(value) for value in found.groups()[1:]) if found else None
        whole = box and box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
        if whole and layer_pins:
            for rect in carve(box, width, height, layer_pins):
                out.append("%sRECT  %.3f %.3f %.3f %.3f ;" % ((found.group(1),) + rect))
            carved += 1
            print("abstract: %s, %d pins notched into the obstruction" % (layer, len(layer_pins)))
            continue
        out.append(line)
    if carved == 0:
        print("abstract: no pin layer of %s has an obstruction over the whole outline" % path)
        return
    with open(path, "w") as handle:
        handle.write(text[:start] + "\n".join(out) + text[end:])


if __name__ == "__main__":
    main(sys.argv[1])
