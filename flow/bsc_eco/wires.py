import odb

# raw wire codes (low five bits of each opcode)
PATH = 0
SHORT = 1
JUNCTION = 2
VIA = 7
TECH_VIA = 8
X = 4
Y = 5
RECT = 14
VIRTUAL = 13


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                name, change = line.rstrip("\n").split("\t")
                nets[name] = change
    return nets


def raw_codes(wire):
    if wire is None:
        return []
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def patches(wire, tech):
    """router patches: a rectangle around the last point, on the path's layer"""
    found = []
    layer = None
    x = y = 0
    codes = raw_codes(wire)
    index = 0
    while index < len(codes):
        code = codes[index][0] & 31
        data = codes[index][1]
        if code == PATH:
            layer = odb.dbTechLayer_getTechLayer(tech, data)
        elif code == X:
            x = data
        elif code == Y:
            y = data
        elif code == TECH_VIA:
            via = odb.dbTechVia_getTechVia(tech, data)
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
        elif code in (VIA, SHORT, JUNCTION, VIRTUAL):
            raise RuntimeError(f"wire code {code} is not read here")
        elif code == RECT:
            dx1 = data
            dy1, dx2, dy2 = (codes[index + step][1] for step in (1, 2, 3))
            found.append((layer.getName(), x + dx1, y + dy1, x + dx2, y + dy2))
            index += 3
        index += 1
    return found


def shapes(wire, tech):
    """every shape of a wire: segments, vias and patches, sorted"""
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia()
                x, y = shape.getViaXY()
                found.append((via.getName(), x, y))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    found.extend(patches(wire, tech))
    return sorted(found)


def shape_layers(found, tech):
    """metal and cut layers that a shape list covers"""
    layers = set()
    for shape in found:
        if len(shape) == 3:
            via = tech.findVia(shape[0])
            layers.add(via.getBottomLayer().getName())
            layers.add(via.getTopLayer().getName())
            for box in via.getBoxes():
                layers.add(box.getTechLayer().getName())
        else:
            layers.add(shape[0])
    return layers


def special_boxes(net):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                found.append((swire.getWireType(), via.getName(), *box.getViaXY()))
            else:
                found.append((swire.getWireType(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              box.getWireShapeType()))
    return sorted(found)


def copy_wire(source, source_tech, target_net, tech):
    """writes the source wire's paths into a new wire of target_net; both
    databases read the same technology, so layers and vias are found by name"""
    rects = patches(source, source_tech)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    point = None
    rect_index = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            encoder.addPoint(point[0], point[1])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            point = [x, y]
            encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            layer, x1, y1, x2, y2 = rects[rect_index]
            rect_index += 1
            encoder.addRect(x1 - point[0], y1 - point[1], x2 - point[0], y2 - point[1])
        elif opcode == odb.dbWireDecoder.RULE:
            raise RuntimeError(f"{target_net.getName()}: a non-default rule is not copied here")
        else:
            raise RuntimeError(f"{target_net.getName()}: wire opcode {opcode} is not copied here")
    encoder.end()
    if rect_index != len(rects):
        raise RuntimeError(f"{target_net.getName()}: {len(rects)} patches, {rect_index} copied")


def split_wire(net, tech):
    """rewrites a net's wire with each segment, via and patch as a path of its
    own, the form in which sign-off's routing check reads wires back"""
    wire = net.getWire()
    if wire is None:
        return 0
    rects = patches(wire, tech)
    items = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = last = None
    ruled = False
    rect_index = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer, last, ruled = decoder.getLayer(), None, False
        elif opcode == odb.dbWireDecoder.RULE:
            ruled = True
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext())
            if last is not None and last[:2] != point[:2]:
                items.append(("segment", layer, ruled, *sorted([last, point])))
            last = point
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            items.append(("via", via.getBottomLayer(), ruled, via, last[:2]))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            last = last[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            items.append(("rect", layer, ruled, rects[rect_index]))
            rect_index += 1
        elif opcode not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            raise RuntimeError(f"{net.getName()}: wire opcode {opcode} is not split here")

    rule = net.getNonDefaultRule()
    odb.dbWire_destroy(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))

    def layer_rule(layer, ruled):
        return rule.getLayerRule(layer) if ruled and rule is not None else None

    def start(layer, ruled):
        if layer_rule(layer, ruled) is not None:
            encoder.newPath(layer, "ROUTED", layer_rule(layer, ruled))
        else:
            encoder.newPath(layer, "ROUTED")

    for item in items:
        kind, layer, ruled = item[:3]
        if kind == "segment":
            low, high = item[3:]
            start(layer, ruled)
            encoder.addPoint(*low)
            encoder.addPoint(*high)
            # the checker takes a path at the layer's own width, so a wider
            # rule's segment is also drawn as a patch
            wide = layer_rule(layer, ruled)
            if wide is not None and wide.getWidth() > layer.getWidth():
                half = wide.getWidth() // 2
                ends = [end[2] if len(end) > 2 else half for end in (low, high)]
                if low[0] == high[0]:
                    box = (-half, -ends[0], half, high[1] - low[1] + ends[1])
                else:
                    box = (-ends[0], -half, high[0] - low[0] + ends[1], half)
                start(layer, ruled)
                encoder.addPoint(*low[:2])
                encoder.addRect(*box)
        elif kind == "via":
            via, point = item[3:]
            start(layer, ruled)
            encoder.addPoint(*point)
            encoder.addTechVia(via)
        else:
            name, x1, y1, x2, y2 = item[3]
            start(layer, ruled)
            encoder.addPoint(x1, y1)
            encoder.addRect(0, 0, x2 - x1, y2 - y1)
    encoder.end()
    return len(items)
