"""Usage: openroad -python -exit flow/hn_wdb/power_sources.py FLOORPLAN.odb CONFIG.toml

Replaces the [power] table of CONFIG with feed points on the M9 straps that
run under the bump pads, VDD and VSS pads alternating like a chessboard.
"""

import re
import sys

import odb

PITCH = 30.0
PAD = 16.0
LAYER = "M9"
DBU = 1000.0


def straps(block, net_name):
    found = []
    net = block.findNet(net_name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            found.append((box.xMin() / DBU, box.yMin() / DBU, box.xMax() / DBU, box.yMax() / DBU))
    return found


def feed_points(block):
    die = block.getDieArea()
    width = die.xMax() / DBU
    height = die.yMax() / DBU
    rails = {"VDD": straps(block, "VDD"), "VSS": straps(block, "VSS")}
    points = {"VDD": [], "VSS": []}
    # the chip's bump array runs on past the block, so a pad that only
    # overlaps the die still feeds the straps under it
    column = 0
    x = PITCH / 2
    while x - PAD / 2 < width:
        row = 0
        y = PITCH / 2
        while y - PAD / 2 < height:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            left, right = x - PAD / 2, x + PAD / 2
            bottom, top = max(y - PAD / 2, 0.0), min(y + PAD / 2, height)
            for strap in rails[net]:
                centre = (strap[0] + strap[2]) / 2
                if not left <= centre <= right:
                    continue
                for along in (bottom + 1.0, y, top - 1.0):
                    if strap[1] <= along <= strap[3]:
                        points[net].append((centre, along))
            row += 1
            y += PITCH
        column += 1
        x += PITCH
    return points


def table(points):
    lines = [
        "[power]",
        "# bump feed points, written by flow/hn_wdb/power_sources.py from the M9 straps of the floorplan",
    ]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    return "\n".join(lines) + "\n"


def replace_table(text, new):
    kept = []
    skipping = False
    for line in text.splitlines(keepends=True):
        if re.match(r"^\s*\[", line):
            skipping = line.strip() == "[power]"
        if not skipping:
            kept.append(line)
    body = "".join(kept).rstrip("\n")
    return body + "\n\n" + new


def main():
    database, config = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    points = feed_points(db.getChip().getBlock())
    for net, found in points.items():
        if not found:
            sys.exit(f"no {LAYER} strap of {net} under any of its bumps")
        print(f"{net}: {len(found)} feed points")
    with open(config) as handle:
        text = handle.read()
    with open(config, "w") as handle:
        handle.write(replace_table(text, table(points)))


if __name__ == "__main__":
    main()
