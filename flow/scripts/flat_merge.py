import os
import sys

import odb

top_path = os.environ["FLAT_TOP_DB"]
slice_path = os.environ["FLAT_SLICE_DB"]
output_path = os.environ["FLAT_OUTPUT_DB"]
macro_lefs = os.environ.get("FLAT_MACRO_LEFS", "").split()

database = odb.dbDatabase.create()
odb.read_db(database, top_path)
block = database.getChip().getBlock()
tech = database.getTech()

slice_database = odb.dbDatabase.create()
odb.read_db(slice_database, slice_path)
slice_block = slice_database.getChip().getBlock()
slice_name = slice_block.getName()


def fail(message):
    print("flat_merge: " + message)
    sys.exit(1)


# orientations as matrices (x, y) -> (a x + b y, c x + d y)
MATRICES = {
    "R0": (1, 0, 0, 1),
    "R90": (0, -1, 1, 0),
    "R180": (-1, 0, 0, -1),
    "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1),
    "MX": (1, 0, 0, -1),
    "MXR90": (0, 1, 1, 0),
    "MYR90": (0, -1, -1, 0),
}
ORIENTS = {matrix: name for name, matrix in MATRICES.items()}


def compose(outer, inner):
    a, b, c, d = MATRICES[outer]
    e, f, g, h = MATRICES[inner]
    return ORIENTS[(a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)]


# one copy's transform: orientation, then offset
class Placement:
    def __init__(self, inst):
        transform = inst.getTransform()
        self.orient = transform.getOrient()
        self.dx, self.dy = transform.getOffset()

    def point(self, x, y):
        a, b, c, d = MATRICES[self.orient]
        return a * x + b * y + self.dx, c * x + d * y + self.dy

    def box(self, x1, y1, x2, y2):
        xa, ya = self.point(x1, y1)
        xb, yb = self.point(x2, y2)
        return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)

    # a box relative to a point, turned with the copy
    def offsets(self, x1, y1, x2, y2):
        a, b, c, d = MATRICES[self.orient]
        xa, ya = a * x1 + b * y1, c * x1 + d * y1
        xb, yb = a * x2 + b * y2, c * x2 + d * y2
        return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


# masters that only the slice uses (the banks) come from their LEFs
for lef in macro_lefs:
    odb.read_lef(database, lef)
for inst in slice_block.getInsts():
    if database.findMaster(inst.getMaster().getName()) is None:
        fail("no master " + inst.getMaster().getName() + " in the top's libraries or FLAT_MACRO_LEFS")

copies = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == slice_name),
                key=lambda inst: inst.getName())
if len(copies) != 4:
    fail("expected four copies of %s, found %d" % (slice_name, len(copies)))
placements = {}
for copy in copies:
    placement = Placement(copy)
    die = slice_block.getDieArea()
    moved = placement.box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
    placed = copy.getBBox()
    if moved != (placed.xMin(), placed.yMin(), placed.xMax(), placed.yMax()):
        fail("%s: the slice's die does not map onto the copy's box" % copy.getName())
    placements[copy.getName()] = placement
    print("copy %s %s at (%d, %d)" % (copy.getName(), placement.orient, placed.xMin(), placed.yMin()))


# block vias, once for each orientation that changes their shapes
def via_shapes(via, orient):
    a, b, c, d = MATRICES[orient]
    shapes = []
    for box in via.getBoxes():
        xa, ya = a * box.xMin() + b * box.yMin(), c * box.xMin() + d * box.yMin()
        xb, yb = a * box.xMax() + b * box.yMax(), c * box.xMax() + d * box.yMax()
        shapes.append((box.getTechLayer().getName(), min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
    return sorted(shapes)


oriented_vias = {}


def block_via(via, orient):
    key = (via.getName(), orient)
    if key in oriented_vias:
        return oriented_vias[key]
    mirrored = via_shapes(via, orient) != via_shapes(via, "R0")
    name = via.getName() + ("_" + orient if mirrored else "")
    found = block.findVia(name)
    if found is None:
        found = odb.dbVia_create(block, name)
        for layer, x1, y1, x2, y2 in via_shapes(via, orient):
            odb.dbBox_create(found, tech.findLayer(layer), x1, y1, x2, y2)
    elif via_shapes(found, "R0") != via_shapes(via, orient):
        fail("via %s differs between the top and the slice" % name)
    oriented_vias[key] = found
    return found


def tech_via(via, orient):
    if via_shapes(via, orient) != via_shapes(via, "R0"):
        fail("technology via %s is not symmetric, so it cannot be placed mirrored" % via.getName())
    return tech.findVia(via.getName())


# a routed wire as a list of steps, so that it can be written again
# under a transform and beside other wires
def decode(wire):
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return steps
        if opcode in starts:
            start = (opcode, decoder.getLayer(), decoder.getWireType())
            if opcode != odb.dbWireDecoder.PATH:
                start += (decoder.getJunctionValue(),)
            # a path's non-default rule follows it as a step of its own
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = decoder.getRule()
            steps.append(("start",) + start + (rule,))
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            steps.append(("point", decoder.getJunctionId(), x, y))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            steps.append(("point_ext", decoder.getJunctionId(), x, y, extension))
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append(("via", decoder.getJunctionId(), decoder.getVia()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(("tech_via", decoder.getJunctionId(), decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            # getRect has no Python form: a patch's four offsets are the
            # wire's data from the step's own index on
            index = decoder.getJunctionId()
            steps.append(("rect",) + tuple(wire.getData(index + offset) for offset in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            steps.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            steps.append(("bterm", decoder.getBTerm().getName()))
        else:
            fail("wire of %s: unknown step %s" % (wire.getNet().getName(), opcode))
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.VIA,
                      odb.dbWireDecoder.TECH_VIA) and decoder.getColor():
            fail("wire of %s: coloured shapes are not copied" % wire.getNet().getName())


def layer_of(layer):
    return tech.findLayer(layer.getName())


def start_path(encoder, step, junctions, rules):
    _, opcode, layer, wire_type = step[:4]
    rule = rules(step[-1]) if step[-1] is not None else None
    extra = (rule,) if rule is not None else ()
    if opcode == odb.dbWireDecoder.PATH:
        encoder.newPath(layer_of(layer), wire_type, *extra)
    elif opcode == odb.dbWireDecoder.JUNCTION:
        encoder.newPath(junctions[step[4]], wire_type, *extra)
    elif opcode == odb.dbWireDecoder.SHORT:
        encoder.newPathShort(junctions[step[4]], layer_of(layer), wire_type, *extra)
    else:
        encoder.newPathVirtualWire(junctions[step[4]], layer_of(layer), wire_type, *extra)


# junctions are renumbered as the encoder numbers them
def encode(encoder, steps, placement, prefix, rules):
    junctions = {}
    orient = placement.orient if placement else "R0"
    for step in steps:
        kind = step[0]
        if kind == "start":
            start_path(encoder, step, junctions, rules)
        elif kind == "point":
            x, y = placement.point(step[2], step[3]) if placement else (step[2], step[3])
            junctions[step[1]] = encoder.addPoint(x, y)
        elif kind == "point_ext":
            x, y = placement.point(step[2], step[3]) if placement else (step[2], step[3])
            junctions[step[1]] = encoder.addPoint(x, y, step[4])
        elif kind == "via":
            junctions[step[1]] = encoder.addVia(block_via(step[2], orient))
        elif kind == "tech_via":
            junctions[step[1]] = encoder.addTechVia(tech_via(step[2], orient))
        elif kind == "rect":
            encoder.addRect(*(placement.offsets(*step[1:]) if placement else step[1:]))
        elif kind == "iterm":
            inst = block.findInst(prefix + step[1])
            if inst is not None and inst.getMaster().getName() != slice_name:
                encoder.addITerm(inst.findITerm(step[2]))
        elif kind == "bterm" and placement is None:
            encoder.addBTerm(block.findBTerm(step[1]))


# The slice's non-default rules (its clock tree's) are copied once under
# the slice's name, since the top's own rules may share their names
copied_rules = {}


def block_rule(source):
    name = source.getName()
    if name in copied_rules:
        return copied_rules[name]
    target = odb.dbTechNonDefaultRule_create(block, slice_name + "_" + name)
    if target is None:
        fail("non-default rule %s_%s exists in the top already" % (slice_name, name))
    target.setHardSpacing(source.getHardSpacing())
    for layer in source.getDb().getTech().getLayers():
        rule = source.getLayerRule(layer)
        if rule is None:
            continue
        copied = odb.dbTechLayerRule_create(target, layer_of(layer))
        copied.setWidth(rule.getWidth())
        copied.setSpacing(rule.getSpacing())
        copied.setWireExtension(rule.getWireExtension())
        copied.setResistance(rule.getResistance())
        copied.setCapacitance(rule.getCapacitance())
        copied.setEdgeCapacitance(rule.getEdgeCapacitance())
    copied_rules[name] = target
    return target


def layer_rule(rule):
    return block_rule(rule.getNonDefaultRule()).getLayerRule(layer_of(rule.getLayer()))


# slice cells under each copy's transform
def place_cells(copy, placement, prefix):
    for inst in slice_block.getInsts():
        master = database.findMaster(inst.getMaster().getName())
        flat = odb.dbInst_create(block, master, prefix + inst.getName())
        flat.setOrient(compose(placement.orient, inst.getOrient()))
        box = inst.getBBox()
        x1, y1, x2, y2 = placement.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        flat.setLocation(x1, y1)
        flat.setPlacementStatus(inst.getPlacementStatus())
        flat.setSourceType(inst.getSourceType())
        placed = flat.getBBox()
        if (placed.xMin(), placed.yMin(), placed.xMax(), placed.yMax()) != (x1, y1, x2, y2):
            fail("%s lands at the wrong box" % flat.getName())


# rows of each copy, so that the slice's cells stand on rows of the block
def place_rows(placement, prefix):
    for row in slice_block.getRows():
        box = row.getBBox()
        x1, y1, x2, y2 = placement.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        flipped = compose(placement.orient, row.getOrient()) in ("MX", "R180")
        odb.dbRow_create(block, prefix + row.getName(), row.getSite(), x1, y1, "MX" if flipped else "R0",
                         row.getDirection(), row.getSiteCount(), row.getSpacing())


# the top's nets on each copy's pins, found before the copies go
port_nets = {}
for copy in copies:
    for iterm in copy.getITerms():
        port_nets[(copy.getName(), iterm.getMTerm().getName())] = iterm.getNet()

# decoded top wires of those nets, before the copies' iterms vanish from them
top_wires = {}
for net in set(port_nets.values()):
    if net is not None and not net.isSpecial() and net.getWire() is not None:
        top_wires[net.getName()] = decode(net.getWire())

slice_wires = {}
for net in slice_block.getNets():
    if not net.isSpecial() and net.getWire() is not None:
        slice_wires[net.getName()] = decode(net.getWire())

for copy in copies:
    prefix = copy.getName() + block.getHierarchyDelimiter()
    place_cells(copy, placements[copy.getName()], prefix)
    place_rows(placements[copy.getName()], prefix)


# the net that a slice net becomes in a copy: the top's net on the pin
# for a port, else a new net under the copy's name
def flat_net(copy, net):
    bterms = list(net.getBTerms())
    if bterms:
        found = {port_nets.get((copy.getName(), bterm.getName())) for bterm in bterms}
        if None in found or len(found) > 1:
            fail("%s: the pins of slice net %s meet no single top net" % (copy.getName(), net.getName()))
        return found.pop()
    name = copy.getName() + block.getHierarchyDelimiter() + net.getName()
    created = odb.dbNet_create(block, name)
    created.setSigType(net.getSigType())
    created.setWireType(net.getWireType())
    if net.isSpecial():
        created.setSpecial()
    if net.getNonDefaultRule() is not None:
        created.setNonDefaultRule(block_rule(net.getNonDefaultRule()))
    return created


mapped = {}
for copy in copies:
    prefix = copy.getName() + block.getHierarchyDelimiter()
    for net in slice_block.getNets():
        target = flat_net(copy, net)
        mapped[(copy.getName(), net.getName())] = target
        for iterm in net.getITerms():
            flat = block.findInst(prefix + iterm.getInst().getName())
            flat.findITerm(iterm.getMTerm().getName()).connect(target)

# the pins' metal joins the top's wire to the slice's inside each copy
pin_shapes = {}
for bterm in slice_block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            pin_shapes.setdefault(bterm.getName(), []).append(
                (box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# signal wires: one wire a net, the top's part and every copy's part
signal_parts = {}
for copy in copies:
    for net in slice_block.getNets():
        if net.isSpecial():
            continue
        target = mapped[(copy.getName(), net.getName())]
        signal_parts.setdefault(target.getName(), []).append((copy.getName(), net))

copy_names = [copy.getName() for copy in copies]
for copy in copies:
    odb.dbInst_destroy(copy)

# Each copy becomes a module instance, as the top's own units are, so that
# the hierarchical names of its cells and nets resolve in parasitics and
# constraints
top_module = block.getTopModule()
for copy in copy_names:
    module = odb.dbModule_create(block, "%s$%s.%s" % (slice_name, top_module.getName(), copy))
    odb.dbModInst_create(top_module, module, copy)
    prefix = copy + block.getHierarchyDelimiter()
    for inst in slice_block.getInsts():
        module.addInst(block.findInst(prefix + inst.getName()))

# the first point of a decoded wire that lies on a layer inside a box; a
# via's point lies on both of its layers, and the path goes on in the other
def point_in(steps, placement, box, layer_name):
    x1, y1, x2, y2 = box
    layer = None
    point = None
    for step in steps:
        kind = step[0]
        if kind == "start":
            layer = step[2].getName() if step[2] is not None else None
            continue
        if kind in ("point", "point_ext"):
            point = placement.point(step[2], step[3]) if placement else (step[2], step[3])
            layers = (layer,)
        elif kind in ("via", "tech_via"):
            bottom, top = step[2].getBottomLayer().getName(), step[2].getTopLayer().getName()
            layers = (bottom, top)
            layer = top if layer == bottom else bottom
        else:
            continue
        if point and layer_name in layers and x1 <= point[0] <= x2 and y1 <= point[1] <= y2:
            return point
    return None


# The pin's metal as a path from the top's wire end to the slice's wire
# end, so that extraction reads one connected net: the router's paths join
# only where their points coincide. The pin's whole shape stays as a patch.
def join_on_pin(encoder, layer, box, top_end, slice_end):
    x1, y1, x2, y2 = box
    if top_end and slice_end and top_end != slice_end:
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(*top_end)
        if top_end[0] != slice_end[0] and top_end[1] != slice_end[1]:
            encoder.addPoint(slice_end[0], top_end[1])
        encoder.addPoint(*slice_end)
    x, y = slice_end or top_end or ((x1 + x2) // 2, (y1 + y2) // 2)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(x1 - x, y1 - y, x2 - x, y2 - y)
    if top_end and slice_end:
        return "joined"
    return "no top wire on the pin" if slice_end else "no slice wire on the pin" if top_end else "no wire on the pin"


pin_joins = {}
unjoined = []
for name, parts in signal_parts.items():
    net = block.findNet(name)
    top_steps = top_wires.get(name)
    copied = [(copy, slice_wires.get(source.getName()), list(source.getBTerms())) for copy, source in parts]
    if top_steps is None and not any(steps or bterms for _, steps, bterms in copied):
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    if top_steps:
        encode(encoder, top_steps, None, "", layer_rule)
    for copy, steps, bterms in copied:
        placement = placements[copy]
        prefix = copy + block.getHierarchyDelimiter()
        if steps:
            encode(encoder, steps, placement, prefix, layer_rule)
        for bterm in bterms:
            for layer, x1, y1, x2, y2 in pin_shapes.get(bterm.getName(), []):
                box = placement.box(x1, y1, x2, y2)
                top_end = point_in(top_steps or [], None, box, layer.getName())
                slice_end = point_in(steps or [], placement, box, layer.getName())
                outcome = join_on_pin(encoder, layer_of(layer), box, top_end, slice_end)
                pin_joins[outcome] = pin_joins.get(outcome, 0) + 1
                if outcome != "joined" and len(unjoined) < 10:
                    unjoined.append("%s/%s (%s)" % (copy, bterm.getName(), outcome))
    encoder.end()


for outcome, count in sorted(pin_joins.items()):
    print("slice pins: %d %s" % (count, outcome))
for pin in unjoined:
    print("  not joined: " + pin)

# supply wires: each copy's straps and rails join the top's supply nets
def copy_supply(placement, net, target):
    for swire in net.getSWires():
        flat = odb.dbSWire_create(target, swire.getWireType())
        for box in swire.getWires():
            shape = box.getWireShapeType()
            if box.isVia():
                x, y = placement.point(*box.getViaXY())
                if box.getTechVia() is not None:
                    via = tech_via(box.getTechVia(), placement.orient)
                else:
                    via = block_via(box.getBlockVia(), placement.orient)
                odb.dbSBox_create(flat, via, x, y, shape)
            else:
                x1, y1, x2, y2 = placement.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                odb.dbSBox_create(flat, layer_of(box.getTechLayer()), x1, y1, x2, y2, shape, box.getDirection())


for copy in copy_names:
    for net in slice_block.getNets():
        if net.isSpecial():
            copy_supply(placements[copy], net, mapped[(copy, net.getName())])

print("flat block: %d instances, %d nets" % (len(block.getInsts()), len(block.getNets())))
odb.write_db(database, output_path)
