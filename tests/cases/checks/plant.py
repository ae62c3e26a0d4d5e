import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../checks"))
from database import corners, instances_of, kind_of, overlaps  # noqa: E402

# plant one fault (or, for a control, one repair) in a copy of a stage
# database: plant.py CASE SOURCE OUTPUT
case, source, output = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()


def cells():
    return [inst for inst in block.getInsts() if kind_of(inst.getMaster()) == "cell"]


def sensor():
    return instances_of(block, "droop_sensor")[0]


def area_of(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


# cells go, first to last, until cells, taps and macros fill the share
def remove_cells_down_to(percent):
    core = block.getCoreArea()
    used = sum(area_of(inst) for inst in block.getInsts() if kind_of(inst.getMaster()) != "fill")
    for inst in cells():
        if 100.0 * used <= percent * core.dx() * core.dy():
            return
        used -= area_of(inst)
        odb.dbInst_destroy(inst)


def remove_sensor_blockages():
    outline = corners(sensor().getBBox())
    for blockage in list(block.getBlockages()):
        if overlaps(corners(blockage.getBBox()), outline):
            odb.dbBlockage_destroy(blockage)


def wire_across_sensor(layer_name):
    box = sensor().getBBox()
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(tech.findLayer(layer_name), "ROUTED")
    y = (box.yMin() + box.yMax()) // 2
    encoder.addPoint(box.xMin() - units, y)
    encoder.addPoint(box.xMax() + units, y)
    encoder.end()


# macros are LOCKED after the floorplan; a planted fault moves them anyway
def unlocked(inst):
    inst.setPlacementStatus("PLACED")
    return inst


def set_routing_layers(low, high):
    block.setMinRoutingLayer(low)
    block.setMaxRoutingLayer(high)
    block.setMinLayerForClock(4)
    block.setMaxLayerForClock(high)


# a third of the cells become SLVT
def slvt_heavy():
    for inst in cells()[: len(cells()) // 3]:
        name = re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", inst.getMaster().getName())
        if database.findMaster(name) is not None:
            inst.swapMaster(database.findMaster(name))


def utilisation_low():
    remove_cells_down_to(40.0)


def utilisation_near():
    remove_cells_down_to(52.0)


def outline_tall():
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + round(die.dy() * 1.05)))


# the east slices move 3 um further east
def channel_wide():
    middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    for inst in instances_of(block, "tmu_slice"):
        x, y = inst.getLocation()
        if x > middle:
            unlocked(inst).setLocation(x + 3 * units, y)


def halo_missing():
    remove_sensor_blockages()


# the fix for a blockage drawn before the sensor snapped to its place
def halo_exact():
    remove_sensor_blockages()
    box = sensor().getBBox()
    halo = 2 * units
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)


# a cell 1 um west of the sensor, inside the halo
def halo_intruder():
    box = sensor().getBBox()
    inst = cells()[0]
    inst.setLocation(box.xMin() - units - inst.getMaster().getWidth(), box.yMin())


def wire_m2():
    wire_across_sensor("M2")


def wire_m4():
    wire_across_sensor("M4")


# the sensor 1 um east of the die centre
def sensor_off_centre():
    x, y = sensor().getLocation()
    unlocked(sensor()).setLocation(x + units, y)


# a tap input pin moved to the east edge
def pin_east():
    bterm = next(bterm for bterm in block.getBTerms() if bterm.getName().startswith("tap_"))
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    die = block.getDieArea()
    y = (die.yMin() + die.yMax()) // 2
    odb.dbBox_create(pin, tech.findLayer("M4"), die.xMax() - 84, y, die.xMax(), y + 24)
    pin.setPlacementStatus("PLACED")


def macro_turned():
    unlocked(instances_of(block, "fakeregfile_64x64")[0]).setOrient("R90")


def slice_unmirrored():
    unlocked(block.findInst("u_slice1")).setOrient("R0")


def layers_legal():
    set_routing_layers(2, 7)


def layers_high():
    set_routing_layers(2, 8)


# one scan flip-flop back to a plain one
def scan_plain():
    inst = next(inst for inst in cells() if inst.getMaster().getName().startswith("SDFHx1_"))
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    name, (x, y), orientation = inst.getName(), inst.getLocation(), inst.getOrient()
    plain = database.findMaster(inst.getMaster().getName().replace("SDFHx1_", "DFFHQNx1_"))
    odb.dbInst_destroy(inst)
    inst = odb.dbInst_create(block, plain, name)
    inst.setLocation(x, y)
    inst.setOrient(orientation)
    inst.setPlacementStatus("PLACED")
    for pin, net in nets.items():
        if net is not None:
            inst.findITerm(pin).connect(net)


globals()[case]()
os.makedirs(os.path.dirname(output), exist_ok=True)
odb.write_db(database, output)
print(f"planted {case} in {output}")
