import re

from database import Verdict, arguments, kind_of, open_block

# the Indus-TMU requirements, section 4
SLVT_LIMIT_PCT = 28.0

verdict = Verdict("slvt_share")
options = arguments(verdict, "tmu")
block = open_block(verdict, options.database)

# standard cells by the Vt flavour that ends the ASAP7 cell name
counts = {"R": 0, "L": 0, "SL": 0, "none": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if kind_of(master) != "cell":
        continue
    flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
    counts[flavour.group(1) if flavour else "none"] += 1

cells = sum(counts.values())
if cells == 0:
    verdict.stop(f"{options.level} {options.database}: no standard cells")
share = 100.0 * counts["SL"] / cells
verdict.note(f"cells are standard cells less fill, decap, taps, endcaps and macros; "
             f"RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, no flavour {counts['none']}")
verdict.judge(share <= SLVT_LIMIT_PCT,
              f"{options.level} {options.database}: {counts['SL']} of {cells} cells SLVT, "
              f"{share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")
verdict.end()
