#!/usr/bin/env python3
"""Usage: scripts/base_digest.py DATABASE --write FILE [--run TEXT]
       scripts/base_digest.py DATABASE --check FILE

Digest of a database's base layers: every cell's name, master, place and
orientation, fill and taps included. --check exits 1 when the database
differs from the digest in FILE.
"""

import argparse
import hashlib
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # odb lives inside openroad
    if os.environ.get("BASE_DIGEST_INNER"):
        raise
    env = dict(os.environ, BASE_DIGEST_INNER="1")
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command, env=env).returncode)


def digest(block):
    lines = []
    counts = {"cells": 0, "fill": 0, "spare": 0}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        lines.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}\n")
        counts["cells"] += 1
        if inst.getMaster().getType() == "CORE_SPACER":
            counts["fill"] += 1
        if inst.getName().startswith("spare_"):
            counts["spare"] += 1
    lines.sort()
    sha = hashlib.sha256("".join(lines).encode()).hexdigest()
    return {"sha256": sha, **{key: str(value) for key, value in counts.items()}}


def read_digest(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, value = line.split(None, 1)
            fields[key] = value
    for key in ("sha256", "cells", "fill", "spare"):
        if key not in fields:
            raise SystemExit(f"{path}: no {key} line")
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write")
    mode.add_argument("--check")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"{args.database}: no block")
        return 1
    found = digest(chip.getBlock())

    if args.write:
        with open(args.write, "w") as handle:
            handle.write("# base layers of the base that the metal-only revision starts from, written by scripts/base_digest.py")
            handle.write(f" from {args.database}{' of ' + args.run if args.run else ''}\n")
            for key in ("sha256", "cells", "fill", "spare"):
                handle.write(f"{key} {found[key]}\n")
        print(f"digest {found['sha256']} ({found['cells']} cells, {found['fill']} fill, {found['spare']} spare) written to {args.write}")
        return 0

    expected = read_digest(args.check)
    differ = [key for key in ("sha256", "cells", "fill", "spare") if expected[key] != found[key]]
    for key in ("sha256", "cells", "fill", "spare"):
        print(f"{key:7s} recorded {expected[key]}  found {found[key]}")
    if differ:
        print(f"FAIL {args.database} differs from the taped-out base in {args.check} ({', '.join(differ)})")
        return 1
    print(f"PASS {args.database} has the base layers of {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
