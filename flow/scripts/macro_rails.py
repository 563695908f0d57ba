#!/usr/bin/env python3
# Memory supply rails in a block's GDS

# The memories have no layout, so their cells stay empty in the merged GDS.
# The register files' grid joins each of their M4 rails with a via whose M4
# pad is the full 0.096 um height of the rail, and a pad without its rail
# breaks M4.W.3. The block's own sign-off draws the rails from the LEF, but
# a parent sees only this GDS, so the rails are copied here into the top
# cell, at each macro's placement, where they repeat the macro's own pins.
# Each rail is cut back to the macro's M4 obstruction, because the register
# files' LEF ends some rails 0.024 um from a signal pin, closer than M4.S.2
# allows, and the block's own check judges nothing inside a black box.

import re
import sys

import klayout.db as db

LAYER_M4 = (40, 0)
ORIENTATIONS = {
    "N": db.DTrans.R0,
    "S": db.DTrans.R180,
    "FN": db.DTrans.M90,
    "FS": db.DTrans.M0,
}


def read_rails(path):
    text = open(path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END", text, re.S)
    inside = db.DBox()
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and layer == "M4":
            inside += db.DBox(*map(float, found.groups()))
    outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    if inside.empty():
        inside = outline
    rails = []
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\s)", text, re.S):
        if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer == "M4":
                rail = db.DBox(*map(float, found.groups())) & inside
                if not rail.empty():
                    rails.append(rail)
    return name, outline, rails


def read_placements(path, macros):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"\nCOMPONENTS .*?\nEND COMPONENTS", text, re.S).group(0)
    pattern = r"\n\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for found in re.finditer(pattern, components):
        instance, macro, x, y, orientation = found.groups()
        if macro in macros:
            yield instance, macro, int(x) / units, int(y) / units, orientation


def main(def_path, gds_path, lef_paths):
    macros = {}
    for path in lef_paths:
        name, outline, rails = read_rails(path)
        macros[name] = (outline, rails)

    # Draw each macro's rails in the top cell
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    m4 = layout.layer(*LAYER_M4)
    count = 0
    for instance, macro, x, y, orientation in read_placements(def_path, macros):
        outline, rails = macros[macro]
        turn = db.DTrans(ORIENTATIONS[orientation])
        corner = outline.transformed(turn)
        place = db.DTrans(x - corner.left, y - corner.bottom) * turn
        for rail in rails:
            top.shapes(m4).insert(rail.transformed(place))
        print(f"{instance} ({macro}): {len(rails)} M4 supply rails")
        count += 1
    if count == 0:
        sys.exit(f"no instance of {', '.join(sorted(macros))} in {def_path}")

    layout.write(gds_path)
    print(f"wrote {gds_path}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("Usage: macro_rails.py DEF GDS LEF...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
