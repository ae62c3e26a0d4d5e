"""A hardened block's timing views with each input's routed load.

write_timing_model gives an input pin the capacitance of the cell pins on
its net only. Inside the slice an input's net runs from the pin to its input
buffer: fill_data[122] carries 14.4 fF of wire at SS against the view's
0.52 fF, so the top sized its drivers for a twentieth of their load. This
script adds each input net's wire capacitance, read from the block's own
extraction, to the pin's capacitance in every view. One set of extraction
rules serves every ASAP7 corner, so one SPEF serves every view.

It also writes OUTPUT_DIR/input_loads.tsv, each input's wire load in fF,
for the top's port ECO (flow/scripts/port_eco.tcl).

usage: loaded_views.py SPEF OUTPUT_DIR VIEW.lib...
"""
import os
import re
import sys

D_NET = re.compile(r"^\*D_NET\s+(\S+)\s+(\S+)")
NAME = re.compile(r"^(\*\d+)\s+(\S+)\s*$")
PORT = re.compile(r"^\*P\s+(\S+)\s+I\b")
PIN = re.compile(r'^(\s*)pin\("?([^")]+)"?\)\s*\{')
CAPACITANCE = re.compile(r"^(\s*)capacitance\s*:\s*([0-9.eE+-]+)\s*;")


def fail(message):
    print("FAIL loaded_views: " + message)
    sys.exit(1)


# input port name -> wire capacitance in fF, from the SPEF's D_NET totals;
# the name map comes before the first net
def input_loads(spef):
    names = {}
    loads = {}
    total = None
    with open(spef) as handle:
        for line in handle:
            match = D_NET.match(line)
            if match:
                total = float(match.group(2)) * 1000.0
                continue
            if total is None:
                match = NAME.match(line)
                if match:
                    names[match.group(1)] = match.group(2)
                continue
            match = PORT.match(line)
            if match:
                loads[names.get(match.group(1), match.group(1)).replace("\\", "")] = total
    if not loads:
        fail("no input port in %s" % spef)
    return loads


# the view with each input pin's capacitance raised by its wire load
def load_view(view, loads, output):
    if "capacitive_load_unit (1,fF)" not in open(view).read():
        fail("%s: capacitance is not in fF" % view)
    done = set()
    pin = None
    lines = []
    with open(view) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin = match.group(2)
            match = CAPACITANCE.match(line)
            if match and pin in loads and pin not in done:
                value = float(match.group(2)) + loads[pin]
                line = "%scapacitance : %.4f;\n" % (match.group(1), value)
                done.add(pin)
            lines.append(line)
    missing = sorted(set(loads) - done)
    if missing:
        fail("%s: %d inputs of the SPEF have no capacitance in the view, first %s" % (view, len(missing), missing[0]))
    with open(output, "w") as handle:
        handle.writelines(lines)
    return len(done)


def main():
    if len(sys.argv) < 4:
        fail("usage: loaded_views.py SPEF OUTPUT_DIR VIEW.lib...")
    spef, output_dir, views = sys.argv[1], sys.argv[2], sys.argv[3:]
    loads = input_loads(spef)
    os.makedirs(output_dir, exist_ok=True)
    for view in views:
        count = load_view(view, loads, os.path.join(output_dir, os.path.basename(view)))
        print("%s: %d inputs loaded" % (os.path.basename(view), count))
    with open(os.path.join(output_dir, "input_loads.tsv"), "w") as handle:
        for port, load in sorted(loads.items()):
            handle.write("%s\t%.4f\n" % (port, load))
    heaviest = sorted(loads.items(), key=lambda item: -item[1])[:5]
    print("inputs: %d, wire load %.2f to %.2f fF, mean %.2f fF" % (
        len(loads), min(loads.values()), max(loads.values()), sum(loads.values()) / len(loads)))
    for port, load in heaviest:
        print("  %s %.2f fF" % (port, load))


main()
