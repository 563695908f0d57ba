"""Copy of a GDS with one placed cell moved, for the XOR check's fault case."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="")
    parser.add_argument("--cell", default="SDFH", help="name start of the cell to move")
    parser.add_argument("--dx", type=float, default=0.216, help="move in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"moved cell: no cell {args.top} in {args.source}")

    # Move the first instance of a matching cell, so that a standard cell
    # and not a macro or the routing stands somewhere else
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(args.cell):
            before = instance.dcplx_trans
            instance.transform(db.DTrans(args.dx, 0.0))
            print(f"moved cell: {name} from {before.disp} by {args.dx} um in x")
            break
    else:
        sys.exit(f"moved cell: no instance of {args.cell}* in {top.name}")
    layout.write(args.target)
    print(f"moved cell: wrote {args.target}")


if __name__ == "__main__":
    main()
