#!/usr/bin/env python3
"""Hand-off SDC files from the per-corner results."""

import argparse
import pathlib
import re
import sys

PIN = re.compile(r"-reference_pin \[get_pins \{(.*)\}\]\]$", re.M)
NOTE = re.compile(r"^# Reference pin resolved on the (\w+) corner's layout", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("cell")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    results = args.folder / "corners"

    for mode in args.modes:
        texts = {}
        pins = {}
        for corner in args.corners:
            path = results / f"{args.cell}.{mode}_{corner}.sdc"
            if not path.exists():
                sys.exit(f"Hand-off SDC: {path} is missing")
            texts[corner] = path.read_text()
            found = PIN.findall(texts[corner])
            if len(found) != 1:
                sys.exit(f"Hand-off SDC: {path} has {len(found)} reference pins")
            pins[corner] = found[0]
            print(f"Hand-off SDC: {args.cell} {mode} {corner:5} {pins[corner]}")

        # Remove both kinds first, so that a file of an earlier run never
        # stands beside the new ones
        merged = args.folder / f"{args.cell}.{mode}.sdc"
        merged.unlink(missing_ok=True)
        for corner in args.corners:
            (args.folder / f"{args.cell}.{mode}_{corner}.sdc").unlink(missing_ok=True)

        # Write one file where every corner chose the same pin, else copy
        # each corner's
        if len(set(pins.values())) == 1:
            corners = " and ".join(filter(None, [", ".join(args.corners[:-1]), args.corners[-1]]))
            note = f"# Reference pin resolved on the {corners} corners' layout"
            written = {NOTE.sub(note, text) for text in texts.values()}
            if len(written) != 1:
                sys.exit(f"Hand-off SDC: {args.cell} {mode} differs between corners beyond its note")
            merged.write_text(written.pop())
            print(f"Hand-off SDC: {args.cell} {mode} has one pin at every corner, wrote {merged}")
        else:
            for corner in args.corners:
                path = args.folder / f"{args.cell}.{mode}_{corner}.sdc"
                path.write_text(texts[corner])
            print(f"Hand-off SDC: {args.cell} {mode} pins differ by corner, wrote "
                  + " ".join(f"{args.cell}.{mode}_{corner}.sdc" for corner in args.corners))


if __name__ == "__main__":
    main()
