"""Copies the wiring of the changed nets from the metal-only route's
session into the edited database, and checks each copy shape for shape.

Usage: openroad -python -exit flow/hn_wdb/metal_splice.py  (BUILD names the
build folder)
"""
import os
import sys

import odb

out = f"{os.environ['BUILD']}/eco"


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def shapes_of(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            box = item.shape.getBox()
            found.append((item.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def target_via(via, block):
    found = block.findVia(via.getName())
    if found is not None:
        return found
    copy = odb.dbVia.create(block, via.getName())
    for box in via.getBoxes():
        layer = block.getTech().findLayer(box.getTechLayer().getName())
        odb.dbBox.create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def copy_wire(source, target, block):
    tech = block.getTech()
    source_wire = source.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    wire = odb.dbWire.create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            if decoder.peek() == odb.dbWireDecoder.RULE:
                sys.exit(f"metal_splice: {source.getName()} has a non-default rule")
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif op == odb.dbWireDecoder.SHORT:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia(), block))
        elif op == odb.dbWireDecoder.RECT:
            # the decoder's own accessor returns through references, which
            # this binding cannot pass, so the four offsets are read raw
            index = decoder.getJunctionId()
            encoder.addRect(*[source_wire.getData(index + offset) for offset in range(4)])
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"metal_splice: wire opcode {op} of {source.getName()} is not copied")
    encoder.end()
    if shapes_of(wire) != shapes_of(source_wire):
        sys.exit(f"metal_splice: the copy of {source.getName()} differs from its route")
    return len(shapes_of(wire))


routed_db, routed = open_block(f"{out}/scratch.odb")
edited_db, edited = open_block(f"{out}/edited.odb")
with open(f"{out}/changed_nets.txt") as names:
    changed = names.read().split()
# kept nets that the route made again (metal_check.py) replace their wires
again = []
if os.path.exists(f"{out}/reroute_nets.txt"):
    with open(f"{out}/reroute_nets.txt") as names:
        again = names.read().split()

# every other net of the route's session is held, so nothing else is routed
for net in routed.getNets():
    if not net.isSpecial() and net.getWire() is not None and net.getName() not in changed + again:
        sys.exit(f"metal_splice: {net.getName()} was routed but is not a changed net")

shapes = 0
for name in changed + again:
    source = routed.findNet(name)
    target = edited.findNet(name)
    if source is None or source.getWire() is None:
        sys.exit(f"metal_splice: {name} was not routed")
    if target is None or (target.getWire() is None) == (name in again):
        sys.exit(f"metal_splice: {name} is missing, or wired against its list, in the edited database")
    if name in again:
        odb.dbWire.destroy(target.getWire())
    shapes += copy_wire(source, target, edited)
odb.write_db(edited_db, f"{out}/hn_wdb.odb")
print(f"metal_splice: {len(changed)} changed and {len(again)} kept nets, {shapes} shapes copied into {out}/hn_wdb.odb")
