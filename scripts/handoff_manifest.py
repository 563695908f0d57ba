#!/usr/bin/env python3
"""Hand-off file list"""

import argparse
import hashlib
import os
import re
import subprocess
import sys


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def expected_files(cell, corners, modes, present):
    names = [f"{cell}.gds", f"{cell}.lef", f"{cell}.v"]
    names += [f"{cell}_{corner}.lib" for corner in corners]
    names += [f"{cell}_{corner}.spef" for corner in corners]
    # A mode's constraints are one file, or one a corner where the corners
    # resolved different reference pins
    for mode in modes:
        if f"{cell}.{mode}.sdc" in present:
            names.append(f"{cell}.{mode}.sdc")
        else:
            names += [f"{cell}.{mode}_{corner}.sdc" for corner in corners]
    return sorted(names)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip() or 'exit ' + str(result.returncode)}")
    return result.stdout


def pending_rows(path):
    try:
        with open(path) as stream:
            return {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
    except OSError as error:
        fail(f"cannot read the open items: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--built", nargs=2, action="append", default=[], metavar=("FOLDER", "DATABASE"))
    parser.add_argument("--not-built", nargs=3, action="append", default=[], metavar=("FOLDER", "ROW", "REASON"))
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--pending", help="the open items, which must name each level that is not built")
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    manifest = os.path.join(args.handoff, "MANIFEST.txt")
    if os.path.exists(manifest):
        os.remove(manifest)

    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += " dirty"

    # A level or revision that is not built must be an open item
    open_items = pending_rows(args.pending) if args.not_built else set()
    not_built_lines = []
    for folder, row, reason in args.not_built:
        if row not in open_items:
            fail(f"{folder} is not built and {args.pending} has no row {row}")
        if os.path.exists(os.path.join(args.handoff, folder)):
            fail(f"{folder} is listed as not built but exists")
        print(f"handoff: {folder} not built: {reason} ({args.pending} {row})")
        not_built_lines += [f"{folder}: not built: {reason} ({args.pending} {row})", ""]

    lines = ["Karaganda-L2C hand-off views", "", f"Commit: {commit}", ""]
    lines += args.note
    lines.append("")

    # Check and list each built folder
    for folder, database in args.built:
        print(f"handoff: checking {folder}")
        cell = folder.split("/")[0]
        path = os.path.join(args.handoff, folder)
        if not os.path.isfile(database):
            fail(f"{folder}: no source database {database}")
        present = sorted(os.listdir(path)) if os.path.isdir(path) else []
        expected = expected_files(cell, args.corners, args.modes, present)
        missing = [name for name in expected if name not in present]
        extra = [name for name in present if name not in expected]
        if missing:
            fail(f"{folder}: missing {', '.join(missing)}")
        if extra:
            fail(f"{folder}: unexpected {', '.join(extra)}")

        # Views written before their database are stale
        built = os.path.getmtime(database)
        for name in expected:
            target = os.path.join(path, name)
            if os.path.getsize(target) == 0:
                fail(f"{folder}/{name} is empty")
            if name.endswith((".lib", ".lef", ".spef", ".sdc")) and os.path.getmtime(target) < built:
                fail(f"{folder}/{name} is older than {database}")

        lines.append(f"{folder}: from {os.path.relpath(database)}")
        rows = [(f"{folder}/{name}", os.path.getsize(os.path.join(path, name)), sha256(os.path.join(path, name)))
                for name in expected]
        width = max(len(name) for name, size, digest in rows)
        lines.append(f"  {'file':<{width}}  {'bytes':>11}  sha256")
        lines += [f"  {name:<{width}}  {size:>11}  {digest}" for name, size, digest in rows]

        spef = {digest for name, size, digest in rows if name.endswith(".spef")}
        if len(spef) == 1:
            lines.append(f"  The {', '.join(args.corners[:-1])} and {args.corners[-1]} SPEF are identical.")
        for name in expected:
            if name.endswith(".sdc"):
                with open(os.path.join(path, name)) as stream:
                    for source in re.findall(r"^\s*source\s+(\S+)", stream.read(), re.M):
                        lines.append(f"  {name} sources {source}, which is not in the hand-off.")
        lines.append("")

    lines += not_built_lines
    with open(manifest + ".part", "w") as stream:
        stream.write("\n".join(lines))
    os.replace(manifest + ".part", manifest)
    print(f"handoff: wrote {manifest}")


if __name__ == "__main__":
    main()
