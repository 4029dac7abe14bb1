#!/usr/bin/env python3
# ============================================================================
# wire_type.py  Wires of untouched nets marked FIXED around routing
# ============================================================================
# Usage: openroad -python -exit wire_type.py IN.odb OUT.odb fixed LIST
#        openroad -python -exit wire_type.py IN.odb OUT.odb routed LIST
#
# The detailed router never rips up a net whose wire is FIXED. Before the
# ECO's routing every signal net that kept its wire is marked FIXED and its
# name written to LIST; afterwards the nets in LIST are marked ROUTED again.
# Each wire is decoded and encoded again with the same operations, and the
# encoded stream is compared with the old one, wire type aside, so that a
# colour or any other operation that is not carried over fails the run.

import sys

import odb

TYPE_MASK = 0xE0


def fail(text):
    print(f"ERROR {text}")
    print("FAIL wire_type")
    sys.exit(1)


RECT_OP = 14


def raw_rects(wire):
    # The decoder gives a patch's offsets only by reference, so they are read
    # from the stream: the RECT word and three operand words.
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RECT_OP:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return rects


def decode(wire):
    ops = []
    rects = raw_rects(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op == odb.dbWireDecoder.PATH:
            ops.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.JUNCTION:
            ops.append(("junction", decoder.getJunctionValue(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.SHORT:
            ops.append(("short", decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.VWIRE:
            ops.append(("vwire", decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.POINT:
            ops.append(("point", *decoder.getPoint()))
        elif op == odb.dbWireDecoder.POINT_EXT:
            ops.append(("point_ext", *decoder.getPoint_ext()))
        elif op == odb.dbWireDecoder.VIA:
            ops.append(("via", decoder.getVia()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append(("tech_via", decoder.getTechVia()))
        elif op == odb.dbWireDecoder.RECT:
            if not rects:
                fail(f"net {wire.getNet().getName()}: more patches decoded than found in the stream")
            ops.append(("rect", *rects.pop(0)))
        elif op == odb.dbWireDecoder.ITERM:
            ops.append(("iterm", decoder.getITerm()))
        elif op == odb.dbWireDecoder.BTERM:
            ops.append(("bterm", decoder.getBTerm()))
        elif op == odb.dbWireDecoder.RULE:
            ops.append(("rule", decoder.getRule()))
        else:
            fail(f"net {wire.getNet().getName()}: operation {op} not handled")
        op = decoder.next()
    return ops


def encode(wire, ops, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = 0
    while index < len(ops):
        op = ops[index]
        rule = None
        if op[0] in ("path", "junction", "short", "vwire") and index + 1 < len(ops) and ops[index + 1][0] == "rule":
            rule = ops[index + 1][1]
        kind = op[0]
        if kind == "path":
            encoder.newPath(op[1], wire_type, rule) if rule else encoder.newPath(op[1], wire_type)
        elif kind == "junction":
            encoder.newPath(op[1], wire_type, rule) if rule else encoder.newPath(op[1], wire_type)
        elif kind == "short":
            encoder.newPathShort(op[1], op[2], wire_type, rule) if rule else encoder.newPathShort(op[1], op[2], wire_type)
        elif kind == "vwire":
            if rule:
                encoder.newPathVirtualWire(op[1], op[2], wire_type, rule)
            else:
                encoder.newPathVirtualWire(op[1], op[2], wire_type)
        elif kind == "point":
            encoder.addPoint(op[1], op[2])
        elif kind == "point_ext":
            encoder.addPoint(op[1], op[2], op[3])
        elif kind == "via":
            encoder.addVia(op[1])
        elif kind == "tech_via":
            encoder.addTechVia(op[1])
        elif kind == "rect":
            encoder.addRect(op[1], op[2], op[3], op[4])
        elif kind == "iterm":
            encoder.addITerm(op[1])
        elif kind == "bterm":
            encoder.addBTerm(op[1])
        if rule:
            index += 1
        index += 1
    encoder.end()


def stream(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def same_but_type(old, new):
    if len(old) != len(new):
        return False
    for (old_op, old_data), (new_op, new_data) in zip(old, new):
        if old_data != new_data or (old_op & ~TYPE_MASK & 0xFF) != (new_op & ~TYPE_MASK & 0xFF):
            return False
    return True


if len(sys.argv) != 5 or sys.argv[3] not in ("fixed", "routed"):
    fail("usage: wire_type.py IN.odb OUT.odb fixed|routed LIST")
source, target, mode, listing = sys.argv[1:]
wire_type = mode.upper()

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if mode == "fixed":
    nets = [net for net in block.getNets() if not net.isSpecial() and net.getWire() is not None]
else:
    names = [line.strip() for line in open(listing) if line.strip()]
    nets = []
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            fail(f"net {name} of {listing} has no wire in {source}")
        nets.append(net)

changed = 0
for net in nets:
    wire = net.getWire()
    old = stream(wire)
    ops = decode(wire)
    encode(wire, ops, wire_type)
    if not same_but_type(old, stream(wire)):
        fail(f"net {net.getName()}: wire changed in encoding")
    if any(op[-1] != wire_type for op in decode(wire) if op[0] in ("path", "junction", "short", "vwire")):
        fail(f"net {net.getName()}: a path is not {wire_type}")
    changed += 1

if mode == "fixed":
    with open(listing, "w") as handle:
        handle.write("\n".join(net.getName() for net in nets) + "\n")
odb.write_db(db, target)
print(f"wire_type: {changed} nets {wire_type}, {target}")
