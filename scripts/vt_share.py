#!/usr/bin/env python3
"""Usage: scripts/vt_share.py DESIGN.odb|NETLIST.v [LIMIT_PCT]

Share of SLVT cells among the standard cells of a database or netlist.
Taps, fill and decap are left out; macros are not standard cells.
Exits 1 above the limit (default 32%) and on anything it cannot read.
"""

import os
import re
import subprocess
import sys

LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_database(path):
    try:
        import odb
    except ImportError:
        # odb lives inside openroad
        if os.environ.get("VT_SHARE_INNER"):
            raise
        env = dict(os.environ, VT_SHARE_INNER="1")
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command, env=env).returncode)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    return [(inst.getMaster().getName(), inst.getMaster().isBlock()) for inst in block.getInsts()]


def masters_from_netlist(path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import netlist
    design = netlist.read(path)
    return [(master, "_ASAP7_" not in master) for master, _ in design.instances.values()]


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else LIMIT_PCT
    try:
        if not os.path.isfile(path):
            raise RuntimeError(f"no file {path}")
        if path.endswith(".odb"):
            masters = masters_from_database(path)
        elif path.endswith(".v"):
            masters = masters_from_netlist(path)
        else:
            raise RuntimeError(f"{path} is neither a database (.odb) nor a netlist (.v)")
    except Exception as error:
        print(f"VT SHARE FAIL: cannot read {path}: {error}")
        return 1

    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    macros = 0
    unknown = []
    for master, block in masters:
        if block:
            macros += 1
            continue
        match = FLAVOUR.search(master)
        if not match:
            unknown.append(master)
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[match.group(1)] += 1
    if unknown:
        print(f"VT SHARE FAIL: {len(unknown)} cells of no known flavour, such as {unknown[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"VT SHARE FAIL: no standard cells in {path}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"standard cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    print(f"left out: {physical} taps, fill and decap, {macros} macros")
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {share:.1f}% of standard cells (limit {limit:g}%) in {path}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
