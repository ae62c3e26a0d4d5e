"""Nets whose routed wires have the same shapes in two DEFs but a different record.

The ECO's detailed route rewrites the record of nets that it did not move:
a net with a non-default rule comes back with its segments marked
otherwise (TAPER), and a net ripped up and routed again can come back on
the same tracks. Such a net's wire goes back to its record before the
route, so that only nets that really moved count as rerouted.

Usage: wires.py BEFORE.def AFTER.def OUT.txt
OUT.txt lists one net a line (DEF names). A net is listed when it is in both
files with the same pins, its ROUTED record differs, and its shapes (each
segment, via and patch with the TAPER mark removed) are the same as a
multiset. The script fails on a file without a NETS section, on a net
record that does not end, or when the net counts of the section and its
header differ.
"""
import collections
import re
import sys


def read_nets(path):
    nets = {}
    with open(path) as handle:
        lines = iter(handle)
        declared = None
        for line in lines:
            match = re.match(r"NETS (\d+) ;", line)
            if match:
                declared = int(match.group(1))
                break
        if declared is None:
            raise SystemExit(f"wires.py: {path} has no NETS section")
        name = None
        record = []
        ended = False
        for line in lines:
            text = line.strip()
            if text.startswith("END NETS"):
                ended = True
                break
            if text.startswith("- "):
                if name is not None:
                    raise SystemExit(f"wires.py: {path}: net {name} does not end before {text[:60]}")
                name = text.split()[1]
                record = [text]
            elif name is not None:
                record.append(text)
            elif text:
                raise SystemExit(f"wires.py: {path}: line outside a net: {text[:60]}")
            if name is not None and text.endswith(";"):
                nets[name] = " ".join(record)
                name = None
        if not ended or name is not None:
            raise SystemExit(f"wires.py: {path}: NETS section does not end")
        if len(nets) != declared:
            raise SystemExit(f"wires.py: {path}: {len(nets)} nets where the header says {declared}")
    return nets


def split(record):
    """(pins, wire record, shapes) of one net's DEF record."""
    head = record.split("+", 1)[0]
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
    start = record.find("+ ROUTED")
    if start < 0:
        return pins, "", collections.Counter()
    wire = record[start:]
    # the routed record ends at the next property or at the semicolon
    wire = re.split(r"\s\+ (?!ROUTED)", wire)[0].rstrip(" ;")
    segments = re.split(r"\s+NEW\s+", wire[len("+ ROUTED"):].strip())
    shapes = collections.Counter(re.sub(r"\s+", " ", re.sub(r"\bTAPER\b", "", segment)).strip()
                                 for segment in segments)
    return pins, wire, shapes


def main():
    before_path, after_path, out_path = sys.argv[1:4]
    before = read_nets(before_path)
    after = read_nets(after_path)
    same_shapes = []
    moved = 0
    for name, record in after.items():
        if name not in before:
            continue
        pins_after, wire_after, shapes_after = split(record)
        pins_before, wire_before, shapes_before = split(before[name])
        if pins_after != pins_before or not wire_before or wire_after == wire_before:
            continue
        if shapes_after == shapes_before:
            same_shapes.append(name)
        else:
            moved += 1
    with open(out_path, "w") as handle:
        for name in same_shapes:
            handle.write(name + "\n")
    print(f"wires.py: {len(same_shapes)} nets with the same shapes and a new record, {moved} moved")


if __name__ == "__main__":
    main()
