import argparse
import re
import sys

# The timing model as OpenSTA writes it, made fit for integration: VDD and
# VSS become supply pins at the corner's voltage, and the area is the
# outline's. A second library, for the timer's early (hold) analysis,
# holds each output's early clock-to-output: the late table moved by the
# output's early arrival less its late one (flow/handoff/model.tcl).
# OpenSTA reads one arc for a pin pair, so early and late arcs cannot share
# a library; the early library is read as the corner's minimum library.
parser = argparse.ArgumentParser()
parser.add_argument("model", help="the model as write_timing_model wrote it")
parser.add_argument("early", help="each output's early less late arrival, rise and fall, in ps")
parser.add_argument("output", help="the late library")
parser.add_argument("early_output", help="the early library")
options = parser.parse_args()


def fail(text):
    sys.exit(f"model_edit: {text}")


text = open(options.model).read()
shifts = {}
outline = None
for line in open(options.early).read().splitlines():
    fields = line.split()
    if fields[0] == "outline":
        outline = float(fields[1])
    elif len(fields) == 3:
        shifts[fields[0]] = {"rise": float(fields[1]), "fall": float(fields[2])}
    else:
        fail(f"unreadable line in {options.early}: {line}")
if outline is None or not shifts:
    fail(f"no outline or no output in {options.early}")

# supply pins
voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text)
if not voltage:
    fail(f"no nom_voltage in {options.model}")
text = text.replace(voltage.group(0),
                    f"{voltage.group(0)}\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0);", 1)
for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
    pin = re.compile(rf'pin\("{supply}"\) \{{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}')
    text, count = pin.subn(f'pg_pin("{supply}") {{\n      voltage_name : {supply};\n      pg_type : {kind};\n    }}', text)
    if count != 1:
        fail(f"no data pin {supply} in {options.model}")

text, count = re.subn(r"area : [0-9.]+\s*\n", f"area : {outline:.3f};\n", text, count=1)
if count != 1:
    fail(f"no area in {options.model}")


late = text


# each clocked output's arc moved to its early clock-to-output
def shifted(block, shift):
    def move(match):
        table, values = match.group(1), match.group(2)
        numbers = [float(value) + shift[table] for value in values.split(",")]
        return match.group(0).replace(values, ",".join(f"{number:.5f}" for number in numbers))
    return re.sub(r'cell_(rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', move, block)


ARC = re.compile(r'(    pin\("([^"]+)"\) \{\n      direction : output;(?:(?!pin\().)*?)(\n      timing\(\) \{\n.*?\n      \})(\n    \})', re.S)
moved = 0


def make_early(match):
    global moved
    name = match.group(2)
    if name not in shifts or "timing_type : rising_edge;" not in match.group(3):
        return match.group(0)
    moved += 1
    return match.group(1) + shifted(match.group(3), shifts[name]) + match.group(4)


early = ARC.sub(make_early, late)
if moved != len(shifts):
    fail(f"early arcs for {moved} of {len(shifts)} outputs in {options.model}")
library = re.search(r"^library \((\w+)\)", early)
early = early.replace(library.group(0), f"library ({library.group(1)}_early)", 1)
worst = min(shifts.items(), key=lambda item: min(item[1].values()))
print(f"model_edit: {options.output}, and {options.early_output} with {moved} outputs early, the earliest {worst[0]} "
      f"({worst[1]['rise']:.1f} ps rise, {worst[1]['fall']:.1f} ps fall)")
open(options.output, "w").write(late)
open(options.early_output, "w").write(early)
