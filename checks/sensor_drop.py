import argparse
import csv
import os
import re
import sys

# the Indus-TMU requirements, section 2: at most 2% static drop at the
# sensor's supply pins, judged on each rail
DROP_LIMIT_PCT = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--ir", default="build/signoff/tmu_flat/ir")
parser.add_argument("--liberty", default="views/droop_sensor_tt.lib")
parser.add_argument("--instance", default="u_sensor")
options = parser.parse_args()


def fail(text):
    print(f"FAIL sensor_drop: {text}")
    sys.exit(1)


# the supply of the typical corner, at which signoff's ir check runs
with open(options.liberty) as handle:
    nominal = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", handle.read())
if nominal is None:
    fail(f"{options.liberty} states no nom_voltage")
supply = float(nominal.group(1))

# signoff's ir check writes one voltage file for each supply net, with a
# row for each supply pin of each instance
if not os.path.isdir(options.ir):
    fail(f"no IR results ({options.ir} is missing; the tmu_flat sign-off run writes it)")
failed = False
for net, ideal in (("VDD", supply), ("VSS", 0.0)):
    path = os.path.join(options.ir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no IR results for {net} ({path} is missing)")
    with open(path) as handle:
        rows = [row for row in csv.DictReader(handle) if row.get("Instance", "").replace("\\", "") == options.instance]
    if not rows:
        fail(f"{path} has no row for {options.instance}")
    try:
        drops = [(abs(float(row["Voltage"]) - ideal), row["Terminal"]) for row in rows]
    except (KeyError, ValueError) as error:
        fail(f"{path}: unreadable row for {options.instance} ({error})")
    drop, terminal = max(drops)
    share = 100.0 * drop / supply
    passed = share <= DROP_LIMIT_PCT
    failed = failed or not passed
    print(f"{'PASS' if passed else 'FAIL'} sensor_drop: {options.instance}/{terminal} on {net}: "
          f"{1e3 * drop:.2f} mV, {share:.2f}% of {supply:g} V (limit {DROP_LIMIT_PCT:.0f}%; {path})")
sys.exit(1 if failed else 0)
