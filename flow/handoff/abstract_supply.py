import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="the flat block's final database")
parser.add_argument("abstract", help="the abstract that write_abstract_lef wrote")
parser.add_argument("output")
options = parser.parse_args()

# The abstract gives VDD and VSS the M9 straps and, on M1, M2, M6 and M8,
# only the stubs where a wire meets the outline, and obstructs every layer
# up to M9. The GPU top connects the M8 and M9 straps, so they become the
# supply pins and those two layers stay open between them.
SUPPLY_LAYERS = ("M9", "M8")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

database = odb.dbDatabase.create()
odb.read_db(database, options.database)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def fail(text):
    sys.exit(f"abstract_supply: {text}")


# strap boxes of a supply, clipped to the outline: the grid's straps stand
# 9 nm past the die edge
def straps(net_name, layer_name):
    boxes = []
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            x0, y0 = max(box.xMin(), die.xMin()), max(box.yMin(), die.yMin())
            x1, y1 = min(box.xMax(), die.xMax()), min(box.yMax(), die.yMax())
            boxes.append((x0, y0, x1, y1))
    return sorted(boxes)


def microns(value):
    return f"{value / units:g}"


def supply_pin(name):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {SUPPLIES[name]} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        boxes = straps(name, layer)
        if not boxes:
            fail(f"{name} has no strap on {layer} in {options.database}")
        lines.append(f"      LAYER {layer} ;")
        for box in boxes:
            lines.append("        RECT " + " ".join(microns(value) for value in box) + " ;")
        print(f"abstract_supply: {name} {layer}: {len(boxes)} straps, "
              f"{microns(boxes[0][2] - boxes[0][0])} x {microns(boxes[0][3] - boxes[0][1])} um the first")
    lines += ["    END", f"  END {name}"]
    return "\n".join(lines)


# each rectangle of the obstruction clipped to the outline, M8 and M9 left out
def obstruction(text):
    kept = []
    layer = None
    for line in text.splitlines():
        if match := re.match(r"\s*LAYER (\S+) ;", line):
            layer = match.group(1)
            if layer not in SUPPLY_LAYERS:
                kept.append(line)
            continue
        if line.strip() == "END":
            layer = None
        if layer in SUPPLY_LAYERS:
            continue
        if match := re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
            x0, y0, x1, y1 = (round(float(value) * units) for value in match.group(2, 3, 4, 5))
            box = (max(x0, die.xMin()), max(y0, die.yMin()), min(x1, die.xMax()), min(y1, die.yMax()))
            line = match.group(1) + "RECT  " + " ".join(microns(value) for value in box) + " ;"
        kept.append(line)
    return "\n".join(kept)


text = open(options.abstract).read()
for name in SUPPLIES:
    pattern = rf"  PIN {name}\n.*?\n  END {name}"
    text, count = re.subn(pattern, lambda match: supply_pin(name), text, flags=re.S)
    if count != 1:
        fail(f"no pin {name} in {options.abstract}")
text, count = re.subn(r"  OBS\n.*?\n  END\n", lambda match: obstruction(match.group(0)) + "\n", text, flags=re.S)
if count != 1:
    fail(f"no obstruction in {options.abstract}")
layers = re.findall(r"LAYER (\S+) ;", re.search(r"  OBS\n.*?\n  END\n", text, re.S).group(0))
print(f"abstract_supply: obstructions on {', '.join(layers)}")
open(options.output, "w").write(text)
