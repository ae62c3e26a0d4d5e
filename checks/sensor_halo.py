from database import Verdict, arguments, box_text, corners, instances_of, kind_of, microns, open_block, overlaps

# the Indus-TMU requirements, section 2
HALO_UM = 2.0


# how far a box reaches past the sensor on each side: west, south, east, north
def margins(outer, inner):
    return [inner[0] - outer[0], inner[1] - outer[1], outer[2] - inner[2], outer[3] - inner[3]]


verdict = Verdict("sensor_halo")
options = arguments(verdict, "tmu")
block = open_block(verdict, options.database)

sensors = instances_of(block, "droop_sensor")
if len(sensors) != 1:
    verdict.stop(f"{options.database}: {len(sensors)} droop_sensor instances, not 1")
sensor = sensors[0]
outline = corners(sensor.getBBox())
halo = round(HALO_UM * block.getDbUnitsPerMicron())
verdict.note(f"{options.level} {options.database}: {sensor.getName()} outline {box_text(block, outline)} um")

# a hard placement blockage over the sensor, or an instance halo, that
# reaches the halo's width on every side
reach = []
for blockage in block.getBlockages():
    box = corners(blockage.getBBox())
    if not blockage.isSoft() and blockage.getMaxDensity() == 0 and overlaps(box, outline):
        reach.append((margins(box, outline), "placement blockage " + box_text(block, box)))
if sensor.getHalo() is not None:
    reach.append((list(corners(sensor.getHalo())), "instance halo"))
if not reach:
    verdict.judge(False, f"no hard placement blockage or halo over {sensor.getName()}")
else:
    sides, source = max(reach, key=lambda entry: min(entry[0]))
    reaches = ", ".join(f"{side} {microns(block, value):.3f}" for side, value in zip(("west", "south", "east", "north"), sides))
    verdict.judge(min(sides) >= halo, f"{source} reaches past the sensor by {reaches} um "
                  f"(at least {HALO_UM:.0f} um on each side)")

# no routing on M1 to M3 over the outline: an obstruction of the sensor's
# LEF or of the block covers the whole outline on each layer
master = sensor.getMaster()
whole = (0, 0, master.getWidth(), master.getHeight())
blocked = set()
for box in master.getObstructions():
    if min(margins(corners(box), whole)) >= 0:
        blocked.add(box.getTechLayer().getName())
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if min(margins(corners(box), outline)) >= 0:
        blocked.add(box.getTechLayer().getName())
open_layers = [layer for layer in ("M1", "M2", "M3") if layer not in blocked]
verdict.judge(not open_layers, "routing blockage over the outline on M1, M2 and M3"
              + (f": open on {', '.join(open_layers)}" if open_layers else ""))

# no row cell (logic, tap, fill) overlaps the halo
keep_out = (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)
intruders = [inst.getName() for inst in block.getInsts()
             if kind_of(inst.getMaster()) != "macro" and overlaps(corners(inst.getBBox()), keep_out)]
verdict.judge(not intruders, f"{len(intruders)} row cells overlap the halo {box_text(block, keep_out)} um"
              + (": " + ", ".join(intruders[:5]) if intruders else ""))
verdict.end()
