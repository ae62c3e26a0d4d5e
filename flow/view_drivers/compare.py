"""Setup and hold arcs of the slice's timing model with and without the data
inputs' driving cell: for each input bus, the largest change of any table
entry, in ps (later minus released). Fails when a model cannot be read or
the two models do not hold the same arcs."""
import argparse
import re
import sys


def arcs(path):
    """(pin, timing_type, table) -> list of values, for setup and hold arcs"""
    found = {}
    pin = None
    kind = None
    table = None
    values = []
    with open(path) as handle:
        text = handle.read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"{path}: time unit is not 1ps")
    for line in text.split("\n"):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\s*\(", line):
            kind = None
        match = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?', line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*(rise_constraint|fall_constraint)\s*\(", line)
        if match and kind in ("setup_rising", "hold_rising"):
            table = match.group(1)
            values = []
            continue
        if table and ("values" in line or line.strip().startswith('"')):
            values += [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line.split("values")[-1])]
            if ");" in line:
                found[(pin, kind, table)] = values
                table = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="the released model (views/tmu_slice/tmu_slice_CORNER.lib)")
    parser.add_argument("without", help="the model written without data-input drivers")
    parser.add_argument("corner")
    args = parser.parse_args()
    released = arcs(args.released)
    without = arcs(args.without)
    if not released:
        sys.exit(f"{args.released}: no setup or hold arc read")
    if set(released) != set(without):
        sys.exit(f"the models hold different arcs: {len(released)} and {len(without)}")
    worst = {}
    for key, values in released.items():
        other = without[key]
        if len(values) != len(other) or not values:
            sys.exit(f"{key}: tables of {len(values)} and {len(other)} entries")
        bus = re.sub(r"\[\d+\]$", "", key[0])
        for a, b in zip(values, other):
            name = (bus, key[1])
            if name not in worst or abs(b - a) > abs(worst[name]):
                worst[name] = b - a
    print(f"Slice timing model at {args.corner}, written without the data inputs' driving cell, against the released")
    print("model; the largest change of any entry of each input's setup and hold tables, in ps (without minus released).")
    print("A positive hold change means the released model's hold arc is that much smaller, so the top reads")
    print("hold into the slice that much better; a negative setup change means the released setup arc is larger.")
    print(f"{'input':<14} {'setup':>8} {'hold':>8}")
    for bus in sorted({name[0] for name in worst}):
        setup = worst.get((bus, "setup_rising"))
        hold = worst.get((bus, "hold_rising"))
        fmt = lambda v: f"{v:+8.2f}" if v is not None else f"{'-':>8}"
        print(f"{bus:<14} {fmt(setup)} {fmt(hold)}")
    holds = [v for (bus, kind), v in worst.items() if kind == "hold_rising"]
    setups = [v for (bus, kind), v in worst.items() if kind == "setup_rising"]
    print(f"largest hold change {max(holds, key=abs):+.2f} ps, largest setup change {max(setups, key=abs):+.2f} ps")


if __name__ == "__main__":
    main()
