"""Usage: openroad -python -exit scripts/metal_changes.py BASE.odb METAL.odb

Compares a metal-only revision with its base. Fails when a cell, fill
included, is added, removed, moved, resized or swapped to another
flavour. Lists the spares used by type, the nets whose connections or
wires changed, and the layers whose signal shapes changed, which are the
masks that the change respins.
"""

import collections
import sys

import odb

from eco_cells import read


def cells(block):
    found = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient())
    return found


def connections(block):
    found = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        terms = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
        terms += [bterm.getName() for bterm in net.getBTerms()]
        found[net.getName()] = tuple(sorted(terms))
    return found


def cut_layer(via):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    return via.getName()


# signal shapes of each net by layer, vias by their cut layer
def shapes(block):
    found = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        boxes = collections.defaultdict(list)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                box = shape.getBox()
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layer = cut_layer(via) if via is not None else "via"
                else:
                    layer = item.layer.getName()
                boxes[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found[net.getName()] = {layer: sorted(values) for layer, values in boxes.items()}
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base = read(sys.argv[1])
    metal = read(sys.argv[2])
    problems = []

    before = cells(base)
    after = cells(metal)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:])
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized or swapped", resized)):
        if names:
            problems.append(f"{len(names)} cells {label}: {' '.join(names[:10])}")
    print(f"cells {len(before)} in the base, {len(after)} in the revision, fill included; "
          f"added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")

    # spares with a connection other than their own tie
    used = collections.Counter()
    names = []
    for inst in metal.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        tie = f"{inst.getName().split('_')[0]}_{inst.getName().split('_')[1]}_low"
        nets = [iterm.getNet().getName() for iterm in inst.getITerms()
                if iterm.getNet() is not None and not iterm.getNet().isSpecial()]
        if inst.getMaster().getName().startswith("TIELO") or all(net == tie for net in nets):
            continue
        used[inst.getMaster().getName()] += 1
        names.append(inst.getName())
    free = sum(1 for inst in metal.getInsts() if inst.getName().startswith("spare_") and "_tielo" not in inst.getName()) - len(names)
    print(f"spares used {len(names)}, left {free}: " + ", ".join(f"{master} {count}" for master, count in sorted(used.items())))
    for name in sorted(names):
        print(f"  {name}")

    nets_before = connections(base)
    nets_after = connections(metal)
    changed = sorted(name for name in set(nets_before) | set(nets_after) if nets_before.get(name) != nets_after.get(name))
    print(f"nets with new connections {len(changed)}: {' '.join(changed[:60])}{' ...' if len(changed) > 60 else ''}")

    wires_before = shapes(base)
    wires_after = shapes(metal)
    rerouted = 0
    layers = collections.Counter()
    for name in set(wires_before) | set(wires_after):
        old = wires_before.get(name, {})
        new = wires_after.get(name, {})
        if old == new:
            continue
        rerouted += 1
        for layer in set(old) | set(new):
            if old.get(layer) != new.get(layer):
                layers[layer] += 1
    print(f"nets rerouted {rerouted} of {len(wires_after)}")
    order = sorted(layers, key=lambda name: (int("".join(ch for ch in name if ch.isdigit()) or 0), name[0] != "M"))
    print("layers with changed signal shapes (nets): " + (", ".join(f"{layer} {layers[layer]}" for layer in order) or "none"))
    for layer in layers:
        number = int("".join(ch for ch in layer if ch.isdigit()) or 0)
        if (layer.startswith("M") and number > 7) or (layer.startswith("V") and number > 6):
            problems.append(f"signal shapes changed on {layer}")

    if problems:
        for problem in problems:
            print(f"METAL CELLS FAIL: {problem}")
        return 1
    print("METAL CELLS PASS")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        print(f"METAL CELLS FAIL: {error}")
        code = 2
    sys.exit(code)
