"""Usage: openroad -python -exit scripts/eco_cells.py BASE.odb ECO.odb [--limit N]

Compares an ECO database with the routed base that it started from. Counts
the cells added, removed, moved and resized (fill aside), and fails when
more than N cells (300 by default) differ, or when a macro, a pin shape, a
clock-tree cell or a supply wire differs from the base.
"""

import argparse
import os
import sys

import odb

SEQUENTIAL = ("SDF", "DFF", "ICG")
CLOCK_CELLS = ("BUF", "INV", "CKINV", "HB", "ICG")


def read(path):
    # odb aborts the process on a missing file
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return chip.getBlock()


def placement(inst):
    x, y = inst.getLocation()
    return (x, y, inst.getOrient())


def logic_cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# buffers, inverters and clock gates between the clock pins of registers,
# clock gates and macros and the ports
def clock_tree(block):
    found = set()
    nets = []
    for inst in block.getInsts():
        master = inst.getMaster()
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            clock_pin = iterm.getMTerm().getSigType() == "CLOCK"
            if clock_pin or (master.getName().startswith(SEQUENTIAL) and iterm.getMTerm().getName() == "CLK"):
                nets.append(iterm.getNet())
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        inst = driver(net)
        if inst is None or not inst.getMaster().getName().startswith(CLOCK_CELLS):
            continue
        found.add(inst.getName())
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                if iterm.getMTerm().getName() in ("A", "CLK"):
                    nets.append(iterm.getNet())
    return found


def connections(inst):
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        pins[iterm.getMTerm().getName()] = net.getName() if net else None
    return pins


def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[bterm.getName()] = sorted(boxes)
    return shapes


def supply_wires(block):
    wires = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        boxes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getName() if via else "via"
                else:
                    layer = box.getTechLayer().getName()
                boxes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType()))
        wires[net.getName()] = sorted(boxes)
    return wires


def main():
    parser = argparse.ArgumentParser(description="cells and frozen objects of an ECO database against its base")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--limit", type=int, default=300, help="cells added, removed, moved or resized, at most")
    args = parser.parse_args()

    base = read(args.base)
    eco = read(args.eco)
    before = logic_cells(base)
    after = logic_cells(eco)

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = []
    resized = []
    for name in sorted(set(before) & set(after)):
        if placement(before[name]) != placement(after[name]):
            moved.append(name)
        if before[name].getMaster().getName() != after[name].getMaster().getName():
            resized.append(name)
    changed = len(added) + len(removed) + len(set(moved) | set(resized))

    problems = []
    if changed > args.limit:
        problems.append(f"{changed} cells added, removed, moved or resized, limit {args.limit}")

    for name, inst in before.items():
        if not inst.getMaster().isBlock():
            continue
        other = after.get(name)
        if other is None:
            problems.append(f"macro {name} removed")
        elif placement(other) != placement(inst) or other.getMaster().getName() != inst.getMaster().getName():
            problems.append(f"macro {name} moved or changed")

    pins_before = pin_shapes(base)
    pins_after = pin_shapes(eco)
    for name in sorted(set(pins_before) | set(pins_after)):
        if pins_before.get(name) != pins_after.get(name):
            problems.append(f"pin {name} differs")

    tree = clock_tree(base)
    for name in sorted(tree):
        inst = before[name]
        other = after.get(name)
        if other is None:
            problems.append(f"clock-tree cell {name} removed")
        elif placement(other) != placement(inst):
            problems.append(f"clock-tree cell {name} moved")
        elif other.getMaster().getName() != inst.getMaster().getName() or connections(other) != connections(inst):
            problems.append(f"clock-tree cell {name} changed")

    wires_before = supply_wires(base)
    wires_after = supply_wires(eco)
    for name in sorted(set(wires_before) | set(wires_after)):
        if wires_before.get(name) != wires_after.get(name):
            problems.append(f"supply wires of {name} differ")

    print(f"cells in base {len(before)}, in ECO {len(after)} (fill aside)")
    print(f"added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}; "
          f"{changed} of at most {args.limit}")
    print(f"compared: {len(tree)} clock-tree cells, {sum(1 for i in before.values() if i.getMaster().isBlock())} macros, "
          f"{len(pins_before)} pins, supply wires of {', '.join(sorted(wires_before))}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            print(f"{label}: {' '.join(names[:40])}{' ...' if len(names) > 40 else ''}")
    if problems:
        for problem in problems[:50]:
            print(f"ECO CELLS FAIL: {problem}")
        if len(problems) > 50:
            print(f"ECO CELLS FAIL: and {len(problems) - 50} more")
        return 1
    print("ECO CELLS PASS")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        print(f"ECO CELLS FAIL: {error}")
        code = 2
    sys.exit(code)
