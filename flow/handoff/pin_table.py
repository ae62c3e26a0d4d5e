import collections
import re
import sys

# The block's signal pins from its abstract, one row a port and edge: the
# layer, the count and the span of the pin centres along the edge
abstract, output = sys.argv[1:3]
text = open(abstract).read()
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
if not size:
    sys.exit(f"pin_table: no SIZE in {abstract}")
width, height = float(size.group(1)), float(size.group(2))


def edge_of(box):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "west"
    if abs(x1 - width) < 1e-3:
        return "east"
    if y0 == 0:
        return "south"
    if abs(y1 - height) < 1e-3:
        return "north"
    return "inside"


rows = collections.OrderedDict()
for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    name, body = match.groups()
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer = re.search(r"LAYER (\S+) ;", body).group(1)
    box = tuple(float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups())
    edge = edge_of(box)
    along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
    key = (re.sub(r"\[\d+\]$", "", name), edge, layer)
    row = rows.setdefault(key, {"count": 0, "low": along, "high": along})
    row["count"] += 1
    row["low"] = min(row["low"], along)
    row["high"] = max(row["high"], along)
if not rows:
    sys.exit(f"pin_table: no signal pin in {abstract}")

lines = [f"# signal pins of {abstract}, outline {width:g} x {height:g} um, written by flow/handoff/pin_table.py",
         "# span: pin centres along the edge, y on west and east, x on south and north (um)",
         f"{'port':<16}{'edge':<8}{'layer':<7}{'pins':>5}  span"]
for (port, edge, layer), row in sorted(rows.items(), key=lambda item: (item[0][1], item[1]["low"])):
    lines.append(f"{port:<16}{edge:<8}{layer:<7}{row['count']:>5}  {row['low']:.3f} to {row['high']:.3f}")

# supply straps: count, width and the centres' first, last and pitch
lines.append("")
lines.append(f"{'supply':<16}{'layer':<7}{'straps':>6}  {'width':>6}  centres (um)")
for match in re.finditer(r"  PIN (VDD|VSS)\n(.*?)\n  END \1", text, re.S):
    name, body = match.groups()
    for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^\n]*\n?)*)", body):
        boxes = [tuple(float(value) for value in box) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shapes)]
        upright = boxes[0][3] - boxes[0][1] > boxes[0][2] - boxes[0][0]
        centres = sorted((box[0] + box[2]) / 2 if upright else (box[1] + box[3]) / 2 for box in boxes)
        strap = boxes[0][2] - boxes[0][0] if upright else boxes[0][3] - boxes[0][1]
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0
        axis = "x" if upright else "y"
        lines.append(f"{name:<16}{layer:<7}{len(boxes):>6}  {strap:>6.3f}  {axis} = {centres[0]:.3f} to {centres[-1]:.3f}, pitch {pitch:.3f}")
open(output, "w").write("\n".join(lines) + "\n")
inside = [port for (port, edge, layer) in rows if edge == "inside"]
if inside:
    sys.exit(f"pin_table: pins off the outline: {', '.join(inside)}")
print(f"pin_table: {sum(row['count'] for row in rows.values())} signal pins in {len(rows)} rows into {output}")
