"""Slice-input load and slew as the top alone reads them (the slice's
timing view) against the flat block (the slice's own wire and port buffer).
The top's sign-off is only as true as the views, so each pair must agree
within the tolerance."""
import argparse
import sys

TOLERANCE = 0.10   # the review case's bar on the slice views

parser = argparse.ArgumentParser()
parser.add_argument("top", help="record of flow/tmu_flat/boundary.tcl on the top alone")
parser.add_argument("flat", help="record of flow/tmu_flat/boundary.tcl on the flat block")
args = parser.parse_args()
failed = False


def judge(passed, text):
    global failed
    print(f"{'PASS' if passed else 'FAIL'} boundary_loads: {text}")
    failed = failed or not passed


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        judge(False, f"cannot read {path}: {error.strerror}")
        sys.exit(1)
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 5:
            judge(False, f"{path}: unreadable row '{line}'")
            sys.exit(1)
        key, net, pin, load, slew = fields
        rows[key] = (net, pin, float(load), float(slew))
    if not rows:
        judge(False, f"{path}: no rows")
        sys.exit(1)
    return rows


def near(a, b):
    return abs(a - b) <= TOLERANCE * max(abs(a), abs(b))


top = read(args.top)
flat = read(args.flat)
if set(top) != set(flat):
    judge(False, f"the records name different inputs ({len(top)} and {len(flat)})")
    sys.exit(1)
for key in sorted(top):
    net, _, top_load, top_slew = top[key]
    _, flat_pin, flat_load, flat_slew = flat[key]
    judge(near(top_load, flat_load) and near(top_slew, flat_slew),
          f"{key} (net {net}, flat pin {flat_pin}): load {top_load:.2f} fF top, {flat_load:.2f} fF flat; "
          f"slew {top_slew:.1f} ps top, {flat_slew:.1f} ps flat (within {TOLERANCE:.0%})")
sys.exit(1 if failed else 0)
