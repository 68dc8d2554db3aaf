"""Routes the nets that the metal-only edit changed, and no other.

The router of this build does not read routed wires back from a database
soundly (runs, record 11), so the edited block is read from its DEF in a
session of its own, every other signal net is made special without
shapes, each of its wire's shapes (vias and the router's patches
included) that meets the window of the routed nets' cells becomes an
obstruction on its layer, the signal layers are blocked outside that
window, and the changed nets are routed around them. Held as special
wires instead, the kept nets' shapes took part in the router's spacing
check but not in its corner-spacing and end-of-line checks, and the
route left such violations against them
(runs, record 21). metal_splice.py then copies the new wiring into the
edited database, which keeps every other wire of the base. Kept nets
listed in eco/reroute_nets.txt by metal_check.py are routed again with
them.

Usage: openroad -python -exit flow/hn_wdb/metal_route.py  (BUILD names the
build folder, THREADS the thread count)
"""
import os
import sys

import odb
import openroad

build = os.environ["BUILD"]
out = f"{build}/eco"
tech = openroad.Tech()
design = openroad.Design(tech)
openroad.set_thread_count(int(os.environ["THREADS"]))


def tcl(command):
    return design.evalTclString(command)


tcl("source flow/hn_wdb/setup.tcl")
tcl("source flow/lib/stage.tcl")
tcl("foreach file [kit_lefs $repair_flavours] { read_lef $file }")
tcl(f"read_def {out}/edited.def")
block = design.getBlock()
with open(f"{out}/changed_nets.txt") as names:
    changed = names.read().split()
if not changed:
    sys.exit("metal_route: no changed nets")
# kept nets that metal_check.py found in a violation with a routed one lose
# their wires here and are routed again with the changed nets
again = []
if os.path.exists(f"{out}/reroute_nets.txt"):
    with open(f"{out}/reroute_nets.txt") as names:
        again = names.read().split()
for name in again:
    net = block.findNet(name)
    if net is None or net.getWire() is None or name in changed:
        sys.exit(f"metal_route: {name} is not a kept routed net")
    odb.dbWire.destroy(net.getWire())
routed = changed + again


# the window: the routed nets' pins, their cells and ports, and a margin.
# The route stays inside it, so only the held shapes that meet it are
# needed (a third of the block's in run 43a). The session's peak memory,
# about 15 GB, comes from the router's "stubborn tiles" iteration either
# way; make runs it one session of that size at a time. The margin is a
# constant here, not a setting, so that the stage's stamp covers it
WINDOW_MARGIN_UM = 10
dbu = block.getDbUnitsPerMicron()
margin = WINDOW_MARGIN_UM * dbu
boxes = []
for name in routed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"metal_route: routed net {name} is not in the DEF")
    boxes += [iterm.getInst().getBBox() for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for bterm in net.getBTerms()]
if not boxes:
    sys.exit("metal_route: the routed nets have no pins")
die = block.getDieArea()
window = (max(die.xMin(), min(box.xMin() for box in boxes) - margin),
          max(die.yMin(), min(box.yMin() for box in boxes) - margin),
          min(die.xMax(), max(box.xMax() for box in boxes) + margin),
          min(die.yMax(), max(box.yMax() for box in boxes) + margin))
print("metal_route: window %.3f %.3f %.3f %.3f um" % tuple(value / dbu for value in window))


# held nets: every shape that meets the window, patches included, becomes
# an obstruction on its layer, and the net is made special without shapes.
# The path walk does not yield the router's patches (RECT entries, each
# offset from the point before it), so the wire is decoded for them too
def obstruct(layer, x1, y1, x2, y2):
    if x2 < window[0] or x1 > window[2] or y2 < window[1] or y1 > window[3]:
        return 0
    odb.dbObstruction.create(block, layer, x1, y1, x2, y2)
    return 1


def hold(net):
    wire = net.getWire()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = item.point.getX(), item.point.getY()
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                for box in via.getBoxes():
                    count += obstruct(box.getTechLayer(), x + box.xMin(), y + box.yMin(),
                                      x + box.xMax(), y + box.yMax())
            else:
                box = shape.getBox()
                count += obstruct(item.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = [wire.getData(index + offset) for offset in range(4)]
            count += obstruct(decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
    odb.dbWire.destroy(wire)
    net.setSpecial()
    return count


held = 0
shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in routed:
        continue
    if net.getWire() is None:
        continue
    shapes += hold(net)
    held += 1
for name in routed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"metal_route: changed net {name} is not in the DEF")
    if net.getWire() is not None:
        sys.exit(f"metal_route: changed net {name} still has a wire")
# outside the window every signal layer is blocked
blocked = 0
db_tech = block.getDataBase().getTech()
low, high = [db_tech.findLayer(name).getRoutingLevel() for name in tcl("join $signal_layers").split()]
for layer in db_tech.getLayers():
    if layer.getType() != "ROUTING" or not low <= layer.getRoutingLevel() <= high:
        continue
    for x1, y1, x2, y2 in ((die.xMin(), die.yMin(), window[0], die.yMax()),
                           (window[2], die.yMin(), die.xMax(), die.yMax()),
                           (window[0], die.yMin(), window[2], window[1]),
                           (window[0], window[3], window[2], die.yMax())):
        if x2 > x1 and y2 > y1:
            odb.dbObstruction.create(block, layer, x1, y1, x2, y2)
            blocked += 1
print(f"metal_route: {blocked} blockages outside the window")
print(f"metal_route: {held} nets held as {shapes} obstructions, {len(routed)} nets to route "
      f"({len(changed)} changed, {len(again)} kept nets again)")

# route
tcl("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
tcl("foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
tcl(f"global_route -congestion_iterations 50 -congestion_report_file {out}/congestion.rpt")
# a new wire that meets a held one which the router cannot move (a short
# at a spare's pin under a kept wire) stays to the last iteration, so the
# route stops at 20 and metal_check.py sends the held net to the next pass
tcl(f"detailed_route -output_drc {out}/drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1")
violations = int(tcl("detailed_route_num_drvs"))
tcl(f"write_db {out}/scratch.odb")
with open(f"{out}/route_violations.txt", "w") as handle:
    handle.write(f"{violations}\n")
print(f"metal_route: router violations {violations}")
