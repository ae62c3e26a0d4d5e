from database import Verdict, arguments, microns, open_block

# the Indus-TMU requirements, section 4: the outline is 2:1, west to east
RATIO = 2.0
TOLERANCE = 0.01

verdict = Verdict("outline_ratio")
options = arguments(verdict, "tmu")
block = open_block(verdict, options.database)

die = block.getDieArea()
if die.dy() == 0:
    verdict.stop(f"{options.database}: no die area")
ratio = die.dx() / die.dy()
verdict.judge(abs(ratio / RATIO - 1.0) <= TOLERANCE,
              f"{options.level} {options.database}: die {microns(block, die.dx()):.3f} x "
              f"{microns(block, die.dy()):.3f} um, width / height {ratio:.4f} "
              f"(limit {RATIO:.0f} within {100 * TOLERANCE:.0f}%)")
verdict.end()
