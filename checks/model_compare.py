import argparse
import math
import sys

# The timing model must give each port the figures that the flat block's
# layout gives it, within TOLERANCE_PS: 0.5% of the core period, and less
# than the 8 ps of hold uncertainty in the requirements. The model as
# written reads up to 3.1 ps from the layout on the final ECO's merge.
TOLERANCE_PS = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="table of the flat block's layout (checks/model_ports.tcl)")
parser.add_argument("model", help="table of the timing model")
parser.add_argument("corner")
options = parser.parse_args()
failed = False


def judge(passed, text):
    global failed
    print(f"{'PASS' if passed else 'FAIL'} handoff_model: {options.corner} {text}")
    failed = failed or not passed


def read_table(path):
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        judge(False, f"no table {path}")
        sys.exit(1)
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            judge(False, f"unreadable line in {path}: {line}")
            sys.exit(1)
        ports[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not ports:
        judge(False, f"no port in {path}")
        sys.exit(1)
    return ports


layout = read_table(options.layout)
model = read_table(options.model)

# the same ports, each with the same direction
missing = sorted(set(layout) - set(model))
extra = sorted(set(model) - set(layout))
turned = sorted(name for name in set(layout) & set(model) if layout[name][0] != model[name][0])
judge(not missing and not extra and not turned,
      f"ports: {len(layout)} in the layout, {len(missing)} missing from the model, {len(extra)} only in the model, "
      f"{len(turned)} of another direction" + (f" (first {(missing + extra + turned)[0]})" if missing or extra or turned else ""))


# Each figure of each port: the setup and hold slack of an input at its
# clock's edge, and of an output, whose slacks are its late and early
# clock-to-output. A port that one side times and the other does not fails.
FIGURES = {
    ("input", 1): "setup of inputs",
    ("input", 2): "hold of inputs",
    ("output", 1): "late clock-to-output (setup slack) of outputs",
    ("output", 2): "early clock-to-output (hold slack) of outputs",
}
for (direction, index), title in FIGURES.items():
    compared = 0
    worst = None
    untimed = []
    for name in sorted(set(layout) & set(model)):
        if layout[name][0] != direction or model[name][0] != direction:
            continue
        ours, theirs = layout[name][index], model[name][index]
        if math.isinf(ours) and math.isinf(theirs):
            continue
        if math.isinf(ours) or math.isinf(theirs):
            untimed.append(name)
            continue
        compared += 1
        difference = theirs - ours
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, name, ours, theirs)
    if compared == 0 and not untimed:
        judge(False, f"{title}: no port timed")
        continue
    if untimed:
        judge(False, f"{title}: {len(untimed)} ports timed on one side only, the first {untimed[0]}")
        continue
    difference, name, ours, theirs = worst
    judge(abs(difference) <= TOLERANCE_PS,
          f"{title}: {compared} ports, worst difference {difference:+.1f} ps at {name} "
          f"(layout {ours:.1f} ps, model {theirs:.1f} ps), tolerance {TOLERANCE_PS:.0f} ps")

sys.exit(1 if failed else 0)
