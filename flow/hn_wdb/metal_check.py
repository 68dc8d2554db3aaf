"""Looks for rule violations between the metal-only route's new wires and
the wires that it kept.

The route's own session (metal_route.py) holds the kept nets as
obstructions. Run 39's route, which held them as special wires without
the router's patches, left 24 corner-spacing and end-of-line violations
that its router did not report (runs, records 20 and 21). This check is
the stage's own look at the result: the spliced database is checked with
the router's checker over the area of the routed nets, where every net is
an ordinary routed net again, and each kept net found in a violation with
a routed one is added to eco/reroute_nets.txt, for metal_route.py to route
again with the others. A short at a spare's pin under a kept wire, which
the route's router cannot mend, is sent back the same way. Markers on a
routed net alone are listed and left to sign-off.

Writes eco/check_PASS.rpt. Exit status: 0 when no violation joins a routed
net to another net, 3 when kept nets were added for another pass, 1 when a
violation joins a routed net to one that cannot be routed again, or when
the check could not be made.

Usage: openroad -python -exit flow/hn_wdb/metal_check.py  (BUILD names the
build folder, PASS the pass)
"""
import os
import re
import sys

import odb
import openroad

out = f"{os.environ['BUILD']}/eco"
run = os.environ["PASS"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{out}/hn_wdb.odb")
block = design.getBlock()


def read_list(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return handle.read().split()


routed = read_list(f"{out}/changed_nets.txt") + read_list(f"{out}/reroute_nets.txt")
if not routed:
    sys.exit("metal_check: no routed nets")
routed_set = set(routed)

# the area of the routed nets' wires, with a margin wider than any rule
margin = block.micronsToDbu(1.0)
area = None
for name in routed:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"metal_check: routed net {name} is missing or has no wire")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            box = item.shape.getBox()
            edges = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            area = edges if area is None else (min(area[0], edges[0]), min(area[1], edges[1]),
                                               max(area[2], edges[2]), max(area[3], edges[3]))
if area is None:
    sys.exit("metal_check: the routed nets have no shapes")
report = f"{out}/check_{run}.rpt"
if os.path.exists(report):
    os.remove(report)
microns = [block.dbuToMicrons(value) for value in area]
print("metal_check: pass {}, {} routed nets, area {:.3f} {:.3f} {:.3f} {:.3f} um".format(run, len(routed), *microns))
design.evalTclString(f"drt::check_drc -box {{{' '.join(str(v) for v in area)}}} "
                     f"-output_file {report} -marker_name metal_check")
if not os.path.exists(report):
    sys.exit("metal_check: the checker wrote no report")

# violation type: NAME / srcs: net:A net:B ... / bbox = (...) - (...) on Layer L
violations = 0
added = []
unmended = 0
alone = 0
between_kept = 0
kind = ""
with open(report) as handle:
    for line in handle:
        line = line.strip()
        if not line or line.startswith("bbox = "):
            continue
        found = re.match(r"violation type: (.*)$", line)
        if found:
            kind = found.group(1)
            violations += 1
            continue
        found = re.match(r"srcs:(.*)$", line)
        if not found:
            sys.exit(f"metal_check: cannot read '{line}' in {report}")
        nets = []
        others = []
        for source in found.group(1).split():
            if source.startswith("net:"):
                if source[4:] not in nets:
                    nets.append(source[4:])
            else:
                others.append(source)
        mine = [name for name in nets if name in routed_set]
        kept = [name for name in nets if name not in routed_set]
        if not mine:
            # between kept wires alone: the base's, which its sign-off judged
            between_kept += 1
            continue
        if not kept:
            # on a routed net alone or with a cell, which the route's session
            # saw as it is here: listed, and left to sign-off
            print(f"metal_check: {kind} on {' '.join(mine)} {' '.join(others)}, not mended here")
            alone += 1
            continue
        for name in kept:
            net = block.findNet(name)
            if net is None or net.isSpecial() or net.getWire() is None:
                print(f"metal_check: {kind} between {' '.join(mine)} and {name}, which cannot be routed again")
                unmended += 1
            elif name not in added:
                added.append(name)
                print(f"metal_check: {kind} between {' '.join(mine)} and {name}; {name} is routed again")
print(f"metal_check: pass {run}, {violations} violations, {len(added)} kept nets to route again, "
      f"{unmended} that rerouting cannot mend, {alone} on routed nets alone, {between_kept} between kept wires")
with open(f"{out}/route_violations.txt") as handle:
    left = int(handle.read())
if left and not added:
    # the route's session sees the kept wires as obstructions, and its last
    # markers against them are judged here on the real wires instead
    print(f"metal_check: the route's session left {left} violations; here none joins a routed net to a kept one")
if added:
    with open(f"{out}/reroute_nets.txt", "a") as handle:
        for name in added:
            handle.write(name + "\n")
    sys.exit(3)
sys.exit(1 if unmended else 0)
