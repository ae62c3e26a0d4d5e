"""Places where a net's wire runs nearer a clock wire than the clock's non-default spacing.

The ECO routes the changed nets with the non-default rules off the nets that
keep their wires (eco/force_stop/eco.tcl), so a new wire may keep the kit's
spacing, not the clock's double spacing, to a clock wire. This script counts
those places in a routed DEF, for the nets given or for every net.

Usage: ndr_spacing.py ROUTED.def NETS
NETS is a file of net names, one a line (the second word is taken when a
line has two, as in the lists of the ECO's DEF comparison), or "all".

Wire segments alone are measured (vias, patches and supply wires are not),
each as a rectangle of the layer's default width with half a width of
extension at its ends, and two segments count when their edges lie closer
than the clock net's rule on that layer and do not touch. The script fails
on a DEF without a NETS section or without a net with a non-default rule.
"""
import collections
import math
import re
import sys

HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}


def rule_spacings(text):
    """Spacing of each non-default rule on each layer, in DEF units."""
    start = text.find("\nNONDEFAULTRULES ")
    if start < 0:
        raise SystemExit("ndr_spacing.py: the DEF has no NONDEFAULTRULES section")
    section = text[start:text.index("END NONDEFAULTRULES", start)]
    rules = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        rules[name] = {layer: int(spacing) for layer, spacing in
                       re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", block)}
    return rules


def rectangles(route):
    out = []
    for path in re.split(r"\s+NEW\s+", route):
        match = re.match(r"(M\d)\s*(?:TAPER)?\s*(.*)", path.strip())
        if not match or match.group(1) not in HALF_WIDTH:
            continue
        layer, body = match.group(1), match.group(2)
        half = HALF_WIDTH[layer]
        points = []
        x = y = None
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body.split("RECT")[0]):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            out.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return out


def main():
    def_path, nets_path = sys.argv[1:3]
    text = open(def_path).read()
    if "\nNETS " not in text or "END NETS" not in text:
        raise SystemExit(f"ndr_spacing.py: {def_path} has no NETS section")
    rules = rule_spacings(text)
    wanted = None
    if nets_path != "all":
        wanted = {line.split()[-1] for line in open(nets_path) if line.strip()}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    clock, other = {}, {}
    for record in re.split(r"\n\s*- ", section)[1:]:
        name = record.split()[0]
        start = record.find("+ ROUTED")
        if start < 0:
            continue
        route = re.split(r"\s\+ (?!ROUTED)", record[start + len("+ ROUTED"):])[0].rstrip(" ;\n")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", record)
        if rule:
            clock[name] = (rules[rule.group(1)], rectangles(route))
        elif wanted is None or name in wanted:
            other[name] = rectangles(route)
    if not clock:
        raise SystemExit(f"ndr_spacing.py: {def_path} has no routed net with a non-default rule")
    grid = collections.defaultdict(list)
    size = 2000
    for name, (spacing, shapes) in clock.items():
        for shape in shapes:
            for gx in range(shape[1] // size, shape[3] // size + 1):
                for gy in range(shape[2] // size, shape[4] // size + 1):
                    grid[(shape[0], gx, gy)].append((name, spacing, shape))
    places = set()
    for name, shapes in other.items():
        for shape in shapes:
            layer = shape[0]
            reach = 64
            for gx in range((shape[1] - reach) // size, (shape[3] + reach) // size + 1):
                for gy in range((shape[2] - reach) // size, (shape[4] + reach) // size + 1):
                    for clock_name, spacing, near in grid.get((layer, gx, gy), ()):
                        dx = max(near[1] - shape[3], shape[1] - near[3], 0)
                        dy = max(near[2] - shape[4], shape[2] - near[4], 0)
                        distance = max(dx, dy) if min(dx, dy) == 0 else math.hypot(dx, dy)
                        if 0 < distance < spacing.get(layer, 0):
                            places.add((name, clock_name, layer, shape[1:], near[1:]))
    print(f"{len(clock)} clock nets with a non-default rule, {len(other)} other nets measured, "
          f"{len(places)} places nearer than the rule")
    for name, clock_name, layer, shape, near in sorted(places):
        print(f"  {layer} {name} {shape} to {clock_name} {near}")


if __name__ == "__main__":
    main()
