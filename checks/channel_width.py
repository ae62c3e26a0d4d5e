from database import Verdict, arguments, instances_of, microns, open_block

# the Indus-TMU requirements, section 4
CHANNEL_LIMIT_UM = 12.0


def centre_y(inst):
    box = inst.getBBox()
    return (box.yMin() + box.yMax()) / 2


verdict = Verdict("channel_width")
options = arguments(verdict, "tmu")
block = open_block(verdict, options.database)

slices = instances_of(block, "tmu_slice")
if len(slices) != 4:
    verdict.stop(f"{options.database}: {len(slices)} tmu_slice instances, not 4")

# the north pair and the south pair, each west to east
die = block.getDieArea()
middle = (die.yMin() + die.yMax()) / 2
for row in ("north", "south"):
    pair = [inst for inst in slices if (centre_y(inst) > middle) == (row == "north")]
    if len(pair) != 2:
        verdict.judge(False, f"{row}: {len(pair)} slices, not 2")
        continue
    west, east = sorted(pair, key=lambda inst: inst.getBBox().xMin())
    channel = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
    verdict.judge(channel <= CHANNEL_LIMIT_UM,
                  f"{options.level} {row} channel between {west.getName()} and {east.getName()}: "
                  f"{channel:.3f} um (limit {CHANNEL_LIMIT_UM:.0f} um)")
verdict.end()
