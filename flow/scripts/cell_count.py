import re
import sys

# Standard cells of a Yosys stat report by Vt, the SLVT share, and the
# macros and blocks (the second argument names the top). A hierarchical
# report ends with the whole design, so only that last part counts.
text = open(sys.argv[1]).read().split("=== design hierarchy ===")[-1]
counts = {}
blocks = {}
for number, cell in re.findall(r"^\s+(\d+)\s+\d[\d.E+]*\s+(\S+)$", text, re.M):
    vt = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if vt:
        counts[vt.group(1)] = counts.get(vt.group(1), 0) + int(number)
    elif "$" not in cell and cell not in ("cells", "submodules", sys.argv[2]):
        blocks[cell] = int(number)
total = sum(counts.values())
print(f"cells {total}, RVT {counts.get('R', 0)}, LVT {counts.get('L', 0)}, "
      f"SLVT {counts.get('SL', 0)} ({100.0 * counts.get('SL', 0) / max(total, 1):.1f}%); "
      + ", ".join(f"{number} {cell}" for cell, number in sorted(blocks.items())))
