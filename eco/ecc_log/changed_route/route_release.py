# ============================================================================
# route_release.py  Nets to route: changed, and held wires beside new cells
# ============================================================================
# Usage: openroad -python -exit route_release.py --odb PLACED.odb
#          --new-cells CELLS.txt --margin UM --out NETS.txt

import argparse
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--new-cells", required=True)
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
margin = round(args.margin * dbu)

# ============================================================================
# Changed nets
# ============================================================================
# The ECO destroyed the wires of every net that a new cell touches.
changed = []
for net in block.getNets():
    if not net.isSpecial() and net.getWire() is None and net.getTermCount() > 1:
        changed.append(net.getName())

# ============================================================================
# Pin and obstruction shapes of the new cells
# ============================================================================
# Supply pins are left out: they lie on the rails, where fill stood before.
BUCKET = 2 * dbu
cell_shapes = {}
new_cells = wires.read_names(args.new_cells)
for name in new_cells:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"[ERROR FLW-1150] route_release: new cell {name} not in {args.odb}")
    transform = inst.getTransform()
    master = inst.getMaster()
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            boxes.extend(mpin.getGeometry())
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None or layer.getType() not in ("ROUTING", "CUT"):
            continue
        low = odb.Point(box.xMin(), box.yMin())
        high = odb.Point(box.xMax(), box.yMax())
        transform.apply(low)
        transform.apply(high)
        shape = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()), name)
        for bx in range(shape[0] // BUCKET, shape[2] // BUCKET + 1):
            for by in range(shape[1] // BUCKET, shape[3] // BUCKET + 1):
                cell_shapes.setdefault((layer.getName(), bx, by), []).append(shape)
limits = {layer.getName(): layer.getSpacing() + margin for layer in tech.getLayers()
          if layer.getType() in ("ROUTING", "CUT")}
cell_layers = {key[0] for key in cell_shapes}

# ============================================================================
# Held nets within spacing of them
# ============================================================================
# The router never reports a marker between two fixed shapes, so a held
# wire too close to a new cell must be routed again.
released = {}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    for layer, x0, y0, x1, y1 in wires.wire_shapes(net.getWire()):
        if layer not in cell_layers:
            continue
        limit = limits[layer]
        nearest = None
        for bx in range((x0 - limit) // BUCKET, (x1 + limit) // BUCKET + 1):
            for by in range((y0 - limit) // BUCKET, (y1 + limit) // BUCKET + 1):
                for left, bottom, right, top, cell in cell_shapes.get((layer, bx, by), ()):
                    dx = max(0, left - x1, x0 - right)
                    dy = max(0, bottom - y1, y0 - top)
                    distance = math.hypot(dx, dy)
                    if distance < limit and (nearest is None or distance < nearest[0]):
                        nearest = (distance, cell, layer)
        if nearest is not None and (net.getName() not in released or nearest[0] < released[net.getName()][0]):
            released[net.getName()] = nearest

with open(args.out, "w") as handle:
    handle.write("# net reason\n")
    for name in sorted(changed):
        handle.write(f"{name} changed\n")
    for name in sorted(released):
        distance, cell, layer = released[name]
        handle.write(f"{name} near {cell} {layer} {distance / dbu:.4f}\n")
print(f"[INFO FLW-1151] route_release: {len(new_cells)} new cells, {len(changed)} changed nets, "
      f"{len(released)} held nets within spacing of a new cell on {' '.join(sorted(cell_layers))}")
