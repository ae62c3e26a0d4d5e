import argparse
import re
import sys

# The slice's port budgets, one row a port group, from the SDC of each mode
# as flow/handoff/sdc.tcl writes it
parser = argparse.ArgumentParser()
parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
parser.add_argument("output")
options = parser.parse_args()

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)\b.*?"
                   r"(?:-reference_pin \[get_pins \{(\S+)\}\] )?\[get_ports \{(\S+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]")


def fail(text):
    sys.exit(f"budgets: {text}")


# {port: {mode: {"direction", "clock", "reference", "min", "max"}}} and the clock ports
budgets = {}
clocks = {}
for mode, path in options.mode:
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"no SDC {path}")
    for line in lines:
        if match := CLOCK.match(line):
            clocks.setdefault(match.group(3), {})[mode] = (match.group(1), float(match.group(2)))
        if match := DELAY.match(line):
            direction, value, clock, side, reference, port = match.groups()
            entry = budgets.setdefault(port, {}).setdefault(mode, {})
            entry.update(direction=direction, clock=clock, reference=reference or "---")
            entry[side] = float(value)
if not budgets:
    fail("no port delay in " + ", ".join(path for mode, path in options.mode))

modes = [mode for mode, path in options.mode]
unbudgeted = [port for port, by_mode in budgets.items() if any(mode not in by_mode for mode in modes)]
if unbudgeted:
    fail(f"{len(unbudgeted)} ports lack a budget in some mode, the first {unbudgeted[0]}")
for port, by_mode in budgets.items():
    for mode in modes:
        if "min" not in by_mode[mode] or "max" not in by_mode[mode]:
            fail(f"{port} has no -min or no -max delay in {mode}")


# contiguous bits of one bus with one budget share a row
def row_key(port):
    by_mode = budgets[port]
    return tuple((by_mode[mode]["direction"], by_mode[mode]["clock"], by_mode[mode]["reference"],
                  by_mode[mode]["max"], by_mode[mode]["min"]) for mode in modes)


def split(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


groups = []
for port in sorted(budgets, key=lambda name: (split(name)[0], split(name)[1] or 0)):
    bus, bit = split(port)
    last = groups[-1] if groups else None
    if last and bit is not None and last["bus"] == bus and last["key"] == row_key(port) and bit == last["high"] + 1:
        last["high"] = bit
        continue
    groups.append({"bus": bus, "low": bit, "high": bit, "key": row_key(port)})


def name_of(group):
    if group["low"] is None:
        return group["bus"]
    if group["low"] == group["high"]:
        return f"{group['bus']}[{group['low']}]"
    return f"{group['bus']}[{group['high']}:{group['low']}]"


references = sorted({budgets[port][mode]["reference"] for port in budgets for mode in modes})
header = ["port", "dir"] + [f"{mode} {side}" for mode in modes for side in ("max", "min")] + ["clock", "reference"]
rows = []
for name, by_mode in sorted(clocks.items()):
    periods = ", ".join(f"{mode} {by_mode[mode][1]:g} ps" for mode in modes if mode in by_mode)
    rows.append([name, "in"] + ["---"] * (2 * len(modes)) + [f"clock {by_mode[modes[0]][0]}", periods])
for group in groups:
    key = group["key"]
    direction = "in" if key[0][0] == "input" else "out"
    values = [f"{entry[side]:g}" for entry in key for side in (3, 4)]
    clock = "/".join(sorted({entry[1] for entry in key}))
    reference = "/".join(f"R{references.index(entry[2]) + 1}" for entry in key)
    rows.append([name_of(group), direction] + values + [clock, reference])

widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
lines = [f"# port budgets in ps from {', '.join(path for mode, path in options.mode)}, written by flow/handoff/budgets.py",
         "# each budget counts from the clock's arrival at the reference register's clock pin:"]
lines += [f"#   R{index + 1} {reference}" for index, reference in enumerate(references)]
lines.append(f"# the reference column names one register a mode: {'/'.join(modes)}")
lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
open(options.output, "w").write("\n".join(lines) + "\n")
print(f"budgets: {len(budgets)} ports in {len(groups)} rows into {options.output}")
