# ============================================================================
# route_copy.py  Routed wires of the scratch session into the placed database
# ============================================================================
# Usage: openroad -python -exit route_copy.py --placed PLACED.odb
#          --routed ROUTED.odb --route NETS.txt --out OUT.odb --report OUT.txt

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--route", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def fail(message):
    sys.exit(f"[ERROR FLW-1160] route_copy: {message}")


def signal_wires(block):
    return {net.getName(): net.getWire() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is not None}


# ============================================================================
# Copy
# ============================================================================
placed = read(args.placed)
routed = read(args.routed)
route = wires.read_names(args.route)
for name in route:
    source = routed.findNet(name)
    target = placed.findNet(name)
    if source is None or target is None:
        fail(f"net {name} missing from {'the scratch' if source is None else 'the placed'} database")
    if source.getWire() is None:
        if source.getTermCount() > 1:
            fail(f"net {name} has no wire in the scratch database")
        continue
    wires.copy_wire(source.getWire(), target, placed)
odb.write_db(placed.getDb(), args.out)

# ============================================================================
# Check of the written database
# ============================================================================
# Every routed net must carry the scratch session's shapes, and every other
# signal net the placed database's.
written = read(args.out)
start = signal_wires(read(args.placed))
final = signal_wires(written)
routed_wires = signal_wires(routed)
route_set = set(route)

copied = 0
copy_differs = []
for name in route:
    if name not in routed_wires:
        continue
    copied += 1
    if name not in final or wires.wire_shapes(final[name]) != wires.wire_shapes(routed_wires[name]):
        copy_differs.append(name)

held = 0
held_differs = []
for name, wire in start.items():
    if name in route_set:
        continue
    held += 1
    if name not in final or wires.wire_shapes(final[name]) != wires.wire_shapes(wire):
        held_differs.append(name)
appeared = sorted(name for name in final if name not in start and name not in route_set)

with open(args.report, "w") as handle:
    handle.write(f"copied nets          {copied}\n")
    handle.write(f"copies that differ   {len(copy_differs)}\n")
    handle.write(f"held nets            {held}\n")
    handle.write(f"held nets changed    {len(held_differs)}\n")
    handle.write(f"unlisted new wires   {len(appeared)}\n")
    for label, names in (("copy differs", copy_differs), ("held changed", held_differs), ("unlisted", appeared)):
        for name in names:
            handle.write(f"{label} {name}\n")
print(f"[INFO FLW-1161] route_copy: {copied} nets copied, {len(copy_differs)} differ; "
      f"{held} held nets, {len(held_differs)} changed; {len(appeared)} unlisted new wires")
if copy_differs or held_differs or appeared:
    os.remove(args.out)
    fail(f"wiring check failed, see {args.report}")
