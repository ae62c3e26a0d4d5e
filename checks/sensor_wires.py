import odb

from database import Verdict, arguments, corners, instances_of, open_block, overlaps

# the Indus-TMU requirements, section 2: no routing on M1 to M3 over the sensor
LOWEST_FREE_LEVEL = 4


# the routing level of a wire, or of a via's lower metal
def level_of(piece, via):
    if piece.isVia():
        return via.getBottomLayer().getRoutingLevel()
    return piece.getTechLayer().getRoutingLevel()


# each piece of metal of a net, routed or special, as (routing level, box)
def pieces(net):
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                via = shape.getTechVia() or shape.getVia() if shape.isVia() else None
                yield level_of(shape, via), corners(shape.getBox())
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getTechVia() or box.getBlockVia() if box.isVia() else None
            yield level_of(box, via), corners(box)


verdict = Verdict("sensor_wires")
options = arguments(verdict, "tmu")
block = open_block(verdict, options.database)

sensors = instances_of(block, "droop_sensor")
if len(sensors) != 1:
    verdict.stop(f"{options.database}: {len(sensors)} droop_sensor instances, not 1")
outline = corners(sensors[0].getBBox())

# signal and clock nets with wires; supply nets are the grid's
signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
routed = [net for net in signal_nets if net.getWire() is not None or net.getSWires()]
if not routed:
    verdict.stop(f"{options.level} {options.database}: not routed ({len(signal_nets)} signal nets, none with wires)")

crossing = set()
for net in routed:
    for level, box in pieces(net):
        if level < LOWEST_FREE_LEVEL and overlaps(box, outline):
            crossing.add(net.getName())
names = sorted(crossing)
verdict.judge(not names, f"{options.level} {options.database}: {len(names)} of {len(routed)} routed signal nets "
              f"have M1 to M3 metal over the sensor outline"
              + (": " + ", ".join(names[:5]) if names else ""))
verdict.end()
