# ============================================================================
# wires.py  Shapes and copies of routed odb wires
# ============================================================================

import odb

D = odb.dbWireDecoder
PATH_OPS = (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE)


def read_names(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes()]


# ============================================================================
# Wire items from the decoder
# ============================================================================
# Items are ("rect", layer, x0, y0, x1, y1) for segments and patches and
# ("via", via, x, y). dbWirePathItr leaves the router's patches (RECT) out,
# so the decoder is walked here. A segment ends half its width past each
# point unless the point carries an extension.
def wire_items(wire):
    items = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    rule = None
    width = 0
    point = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in PATH_OPS:
            layer = decoder.getLayer()
            rule = None
            width = layer.getWidth()
            point = None
        elif op == D.RULE:
            rule = decoder.getRule().getNonDefaultRule()
            width = decoder.getRule().getWidth()
        elif op in (D.POINT, D.POINT_EXT):
            if op == D.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
            else:
                x, y = decoder.getPoint()
                ext = None
            if point is not None and (x, y) != point[:2]:
                items.append(segment(layer, width, point, (x, y, ext)))
            point = (x, y, ext)
        elif op in (D.VIA, D.TECH_VIA):
            via = decoder.getVia() if op == D.VIA else decoder.getTechVia()
            items.append(("via", via, point[0], point[1]))
            layer = decoder.getLayer()
            layer_rule = rule.getLayerRule(layer) if rule is not None else None
            width = layer_rule.getWidth() if layer_rule is not None else layer.getWidth()
            point = (point[0], point[1], None)
        elif op == D.RECT:
            x0, y0, x1, y1 = rect_deltas(wire, decoder)
            items.append(("rect", layer.getName(), point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
    return items


# The binding of getRect has no output arguments, so the deltas are read
# from the wire's data, where the decoder takes them.
def rect_deltas(wire, decoder):
    start = decoder.getJunctionId()
    return [wire.getData(start + offset) for offset in range(4)]


def segment(layer, width, start, end):
    half = width // 2
    (xa, ya, ea), (xb, yb, eb) = start, end
    ea = half if ea is None else ea
    eb = half if eb is None else eb
    if ya == yb:
        if xa > xb:
            (xa, ea), (xb, eb) = (xb, eb), (xa, ea)
        return ("rect", layer.getName(), xa - ea, ya - half, xb + eb, ya + width - half)
    if xa != xb:
        raise ValueError(f"diagonal segment on {layer.getName()} at ({xa} {ya}) ({xb} {yb})")
    if ya > yb:
        (ya, ea), (yb, eb) = (yb, eb), (ya, ea)
    return ("rect", layer.getName(), xa - half, ya - ea, xa + width - half, yb + eb)


def wire_shapes(wire):
    """Sorted layer boxes of a wire, vias as the boxes of each of their layers"""
    shapes = []
    for item in wire_items(wire):
        if item[0] == "via":
            shapes.extend(via_boxes(item[1], item[2], item[3]))
        else:
            shapes.append(item[1:])
    return sorted(shapes)


# ============================================================================
# Wire copy into another database
# ============================================================================
# Layers, vias, rules and terminals are found by name in the target, and a
# block via that the target lacks is created there from its boxes. Junction
# ids differ between the databases and are mapped.
def target_via(block, via):
    copy = block.findVia(via.getName())
    if copy is not None:
        return copy
    copy = odb.dbVia_create(block, via.getName())
    tech = block.getDb().getTech()
    for box in via.getBoxes():
        odb.dbBox_create(copy, tech.findLayer(box.getTechLayer().getName()),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def target_rule(block, rule):
    name = rule.getNonDefaultRule().getName()
    ndr = block.findNonDefaultRule(name)
    if ndr is None:
        ndr = block.getDb().getTech().findNonDefaultRule(name)
    if ndr is None:
        raise ValueError(f"non-default rule {name} not in the target")
    return ndr.getLayerRule(block.getDb().getTech().findLayer(rule.getLayer().getName()))


def copy_wire(source, net, block):
    tech = block.getDb().getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in PATH_OPS:
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            junction = junctions[decoder.getJunctionValue()] if op != D.PATH else None
            rule = None
            if decoder.peek() == D.RULE:
                decoder.next()
                rule = target_rule(block, decoder.getRule())
            extra = [rule] if rule is not None else []
            if op == D.PATH:
                encoder.newPath(layer, wire_type, *extra)
            elif op == D.JUNCTION:
                encoder.newPath(junction, wire_type, *extra)
            elif op == D.SHORT:
                encoder.newPathShort(junction, layer, wire_type, *extra)
            else:
                encoder.newPathVirtualWire(junction, layer, wire_type, *extra)
        elif op == D.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == D.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(block, decoder.getVia()))
        elif op == D.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif op == D.RECT:
            encoder.addRect(*rect_deltas(source, decoder))
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif op == D.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise ValueError(f"wire of {net.getName()}: opcode {op} out of place")
    encoder.end()
