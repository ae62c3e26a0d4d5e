from database import Verdict, arguments, kind_of, open_block

# the Indus-TMU requirements, section 4: 54% at RTL freeze
TARGET_PCT = 54.0
TOLERANCE_PCT = 1.0

verdict = Verdict("slice_utilisation")
options = arguments(verdict, "tmu_slice")
block = open_block(verdict, options.database)

# cells, taps and macros over the core area; fill and decap do not count
area = {"cell": 0, "tap": 0, "macro": 0, "fill": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    area[kind_of(master)] += master.getWidth() * master.getHeight()
core = block.getCoreArea()
core_area = core.dx() * core.dy()
if core_area == 0:
    verdict.stop(f"{options.database}: no core area")
used = area["cell"] + area["tap"] + area["macro"]
utilisation = 100.0 * used / core_area
square = block.getDbUnitsPerMicron() ** 2
verdict.note("um2: cells {:.1f}, taps {:.1f}, macros {:.1f}, fill and decap {:.1f} (left out), core {:.1f}".format(
    area["cell"] / square, area["tap"] / square, area["macro"] / square, area["fill"] / square, core_area / square))

figure = f"{options.level} {options.database}: utilisation {utilisation:.1f}%"
verdict.judge(abs(utilisation - TARGET_PCT) <= TOLERANCE_PCT,
              f"{figure} (at RTL freeze: {TARGET_PCT:.0f} +/- {TOLERANCE_PCT:.0f}%)")
verdict.end()
