# ============================================================================
# route_round.py  One scratch routing round of the changed nets
# ============================================================================
# Usage: openroad -python -exit route_round.py --def PLACED.def --lef LEF ...
#          --route NETS.txt --odb OUT.odb --drc OUT.rpt --named OUT.txt
#          --threads N --iterations N --signal-layers M2-M7 --clock-layers M4-M7
#          --adjustment "M2 0.5 M3 0.35 ..."

import argparse
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--route", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--drc", required=True)
parser.add_argument("--named", required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--iterations", type=int, required=True)
parser.add_argument("--signal-layers", required=True)
parser.add_argument("--clock-layers", required=True)
parser.add_argument("--adjustment", default="")
args = parser.parse_args()


def fail(message):
    print(f"[ERROR FLW-1140] route_round: {message}")
    sys.exit(1)


def tcl(design, command):
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{return \"ERROR $message\"}}")
    if result.startswith("ERROR"):
        fail(f"'{command.split()[0]}' stopped: {result[6:]}")
    return result


# ============================================================================
# Scratch design from the placed DEF
# ============================================================================
openroad.set_thread_count(args.threads)
tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()

route = set(wires.read_names(args.route))
missing = [name for name in route if block.findNet(name) is None]
if missing:
    fail(f"{len(missing)} nets to route are not in the DEF: {', '.join(sorted(missing)[:5])}")

# ============================================================================
# Held nets become special wiring
# ============================================================================
# A special box of any shape type but NONE is read by the router with flush
# ends, so each wire shape is kept as its exact rectangle. The router takes
# the box's width from the side across its direction and needs it even, so
# a box runs along whichever side leaves an even width (patches and via
# stubs can be one unit thin). A box odd on both sides is drawn as two
# overlapping boxes one unit narrower.
tech_layers = {layer.getName(): layer for layer in block.getDb().getTech().getLayers()}
HORIZONTAL = odb.dbSBox.HORIZONTAL
VERTICAL = odb.dbSBox.VERTICAL


def add_rect(swire, layer, x0, y0, x1, y1):
    dx, dy = x1 - x0, y1 - y0
    if dx <= 0 or dy <= 0 or (dx == 1 and dy == 1):
        fail(f"held shape on {layer.getName()} at ({x0} {y0}) ({x1} {y1}) cannot be drawn as special wiring")
    if dy % 2 == 0 and (dx >= dy or dx % 2 == 1):
        odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "COREWIRE", HORIZONTAL)
    elif dx % 2 == 0:
        odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "COREWIRE", VERTICAL)
    elif dy > 1:
        odb.dbSBox_create(swire, layer, x0, y0, x1, y1 - 1, "COREWIRE", HORIZONTAL)
        odb.dbSBox_create(swire, layer, x0, y0 + 1, x1, y1, "COREWIRE", HORIZONTAL)
    else:
        odb.dbSBox_create(swire, layer, x0, y0, x1 - 1, y1, "COREWIRE", VERTICAL)
        odb.dbSBox_create(swire, layer, x0 + 1, y0, x1, y1, "COREWIRE", VERTICAL)


def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in wires.wire_items(wire):
        if item[0] == "via":
            odb.dbSBox_create(swire, item[1], item[2], item[3], "COREWIRE")
        else:
            add_rect(swire, tech_layers[item[1]], *item[2:])
    odb.dbWire_destroy(wire)
    net.setSpecial()


held = 0
released = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getName() in route:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            released += 1
    elif net.getWire() is not None:
        hold(net)
        held += 1
print(f"[INFO FLW-1141] route_round: {held} nets held as special wiring, "
      f"{len(route)} to route ({released} of them released)")

# ============================================================================
# Global and detailed route of the rest
# ============================================================================
# The scratch design has an interpreter of its own, whose thread count
# starts at one
tcl(design, f"set_thread_count {args.threads}")
tcl(design, f"set_routing_layers -signal {args.signal_layers} -clock {args.clock_layers}")
adjustment = args.adjustment.split()
for layer, value in zip(adjustment[0::2], adjustment[1::2]):
    tcl(design, f"set_global_routing_layer_adjustment {layer} {value}")
tcl(design, "global_route -allow_congestion -verbose")
tcl(design, f"detailed_route -output_drc {args.drc} -droute_end_iter {args.iterations} -verbose 1")

unrouted = [name for name in route
            if block.findNet(name).getWire() is None and block.findNet(name).getTermCount() > 1]
if unrouted:
    fail(f"{len(unrouted)} nets left without wires: {', '.join(sorted(unrouted)[:5])}")
design.writeDb(args.odb)

# ============================================================================
# Held nets that the remaining markers name
# ============================================================================
# A marker that names no held net releases the held nets whose shapes lie
# within its box on its layer.
markers = []
with open(args.drc) as handle:
    for line in handle:
        line = line.strip()
        if line.startswith("violation type:"):
            markers.append({"type": line.split(":", 1)[1].strip(), "nets": set()})
        elif line.startswith("srcs:") and markers:
            markers[-1]["nets"] |= {token[4:] for token in line.split()[1:] if token.startswith("net:")}
        elif line.startswith("bbox") and markers:
            match = re.search(r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)",
                              line)
            if not match:
                fail(f"unread marker line in {args.drc}: {line}")
            markers[-1]["box"] = [float(value) for value in match.groups()[:4]]
            markers[-1]["layer"] = match.group(5)

dbu = block.getDbUnitsPerMicron()
held_shapes = None
named = {}
for marker in markers:
    if "box" not in marker:
        fail(f"marker without a box in {args.drc}: {marker['type']}")
    held_nets = set()
    for name in marker["nets"]:
        net = block.findNet(name)
        if net is None:
            fail(f"marker names net {name}, which is not in the design")
        if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
            held_nets.add(name)
    if not held_nets:
        if held_shapes is None:
            held_shapes = []
            for net in block.getNets():
                if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                    continue
                for swire in net.getSWires():
                    for box in swire.getWires():
                        if box.isVia():
                            via = box.getTechVia() if box.getTechVia() is not None else box.getBlockVia()
                            layers = {via_box.getTechLayer().getName() for via_box in via.getBoxes()}
                        else:
                            layers = {box.getTechLayer().getName()}
                        held_shapes.append((layers, box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getName()))
        x0, y0, x1, y1 = (round(value * dbu) for value in marker["box"])
        for layers, left, bottom, right, top, name in held_shapes:
            if marker["layer"] in layers and left <= x1 and right >= x0 and bottom <= y1 and top >= y0:
                held_nets.add(name)
    for name in held_nets:
        named.setdefault(name, set()).add(marker["type"])

with open(args.named, "w") as handle:
    handle.write("# net marker_types\n")
    for name in sorted(named):
        handle.write(f"{name} {','.join(sorted(named[name]))}\n")
print(f"[INFO FLW-1142] route_round: {len(markers)} markers left, {len(named)} held nets named")
