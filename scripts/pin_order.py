#!/usr/bin/env python3
"""Usage: scripts/pin_order.py FINAL.odb OUTPUT.tsv

Writes the pin order of a final database for integration: for every signal
pin its edge, its place in order along that edge, its layer and the centre
of its shape in um. North and south run from west to east, west and east
from south to north, each counted from 1. Exits 1 on a pin with no shape or
one that does not touch the die edge.
"""

import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # odb lives inside openroad
    if os.environ.get("PIN_ORDER_INNER"):
        raise
    env = dict(os.environ, PIN_ORDER_INNER="1")
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command, env=env).returncode)


def shapes(block):
    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    found, faults = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            faults.append(f"{name} has no pin shape")
        for box in boxes:
            gaps = {
                "west": box.xMin() - die.xMin(),
                "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(),
                "north": die.yMax() - box.yMax(),
            }
            edge = min(gaps, key=gaps.get)
            x = (box.xMin() + box.xMax()) / 2 / unit
            y = (box.yMin() + box.yMax()) / 2 / unit
            if gaps[edge] != 0:
                faults.append(f"{name} at ({x:.3f}, {y:.3f}) is {gaps[edge] / unit:.3f} um inside the {edge} edge")
                continue
            found.append((edge, name, box.getTechLayer().getName(), x, y))
    return found, faults


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    database, output = sys.argv[1:]
    if not os.path.isfile(database):
        sys.exit(f"pin_order: no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    found, faults = shapes(block)
    for fault in faults:
        print(f"pin_order: {fault}", file=sys.stderr)
    if faults or not found:
        sys.exit(f"pin_order: {len(faults)} pins misplaced, {len(found)} on the edges; nothing written")

    rows = []
    for edge in ("north", "east", "south", "west"):
        along = 3 if edge in ("north", "south") else 4
        pins = sorted((pin for pin in found if pin[0] == edge), key=lambda pin: (pin[along], pin[1]))
        for order, (_, name, layer, x, y) in enumerate(pins, 1):
            rows.append(f"{name}\t{edge}\t{order}\t{layer}\t{x:.3f}\t{y:.3f}")

    with open(output, "w") as handle:
        handle.write(f"# written by scripts/pin_order.py from {database}\n")
        handle.write("pin\tedge\torder\tlayer\tx_um\ty_um\n")
        handle.write("\n".join(rows) + "\n")
    counts = {edge: sum(pin[0] == edge for pin in found) for edge in ("north", "east", "south", "west")}
    print("pin_order: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + f"; {output}")


if __name__ == "__main__":
    main()
