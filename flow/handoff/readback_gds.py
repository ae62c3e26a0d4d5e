import sys

import klayout.db

# the hand-off GDS: one top cell, the block, with the slice in four places
gds, top_name = sys.argv[1:3]
layout = klayout.db.Layout()
layout.read(gds)
tops = layout.top_cells()
failed = False


def judge(passed, text):
    global failed
    print(f"{'PASS' if passed else 'FAIL'} handoff_readback: gds: {text}")
    failed = failed or not passed


judge(len(tops) == 1 and tops[0].name == top_name, f"top cells {', '.join(cell.name for cell in tops)}")
slices = [inst for inst in tops[0].each_inst() if inst.cell.name == "tmu_slice"] if tops else []
box = tops[0].dbbox() if tops else None
judge(len(slices) == 4, f"{len(slices)} tmu_slice instances; layout extent ({box.left:g}, {box.bottom:g}) to "
      f"({box.right:g}, {box.top:g}) um")
sys.exit(1 if failed else 0)
