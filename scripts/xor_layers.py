"""Layer XOR of a respin GDS against its base."""

import argparse
import sys

import klayout.db as db

# Metal and via layers that a metal-only change may touch: V1 and M2 up to
# the pad layer, every datatype. All other layers must stay as they are.
CHANGEABLE = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        sys.exit(f"xor: no cell {top_name} in {path}")
    return layout, top


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--top", default="")
    parser.add_argument("--report", required=True)
    parser.add_argument("--shown", type=int, default=5)
    args = parser.parse_args()

    print(f"xor: reading {args.base} and {args.respin}", flush=True)
    base_layout, base_top = read(args.base, args.top)
    respin_layout, respin_top = read(args.respin, args.top)

    layers = set()
    for layout in (base_layout, respin_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    kept = sorted(pair for pair in layers if pair[0] not in CHANGEABLE)
    skipped = sorted(pair for pair in layers if pair[0] in CHANGEABLE)
    if not kept:
        sys.exit("xor: no layer to compare")

    # Compare each kept layer, merged, over the whole hierarchy
    lines = [f"base {args.base}", f"respin {args.respin}",
             "changeable " + " ".join(f"{layer}/{datatype}" for layer, datatype in skipped)]
    failures = 0
    for layer, datatype in kept:
        base_region = region(base_layout, base_top, layer, datatype)
        respin_region = region(respin_layout, respin_top, layer, datatype)
        difference = base_region ^ respin_region
        count = difference.count()
        status = "pass" if count == 0 else "FAIL"
        failures += count != 0
        line = (f"{status}  {layer}/{datatype}: {base_region.count()} and {respin_region.count()} shapes, "
                f"{count} differ")
        print(line, flush=True)
        lines.append(line)
        for polygon in list(difference.each())[:args.shown]:
            box = polygon.bbox()
            unit = base_layout.dbu
            lines.append(f"      at ({box.left * unit:.3f}, {box.bottom * unit:.3f}) to "
                         f"({box.right * unit:.3f}, {box.top * unit:.3f}) um")

    verdict = f"xor: {len(kept)} layers compared, {failures} differ"
    lines.append(verdict)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(verdict)
    if failures:
        print("xor: FAIL, the respin changes a layer below M2")
        sys.exit(1)
    print("xor: pass, device, contact and M1 layers are unchanged")


if __name__ == "__main__":
    main()
