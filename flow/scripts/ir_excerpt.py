"""IR and power excerpt of a sign-off run, for runs/LEVEL/ir.txt.

usage: ir_excerpt.py REPORT_JSON HEADER > runs/LEVEL/ir.txt
Prints the header, then each item, note and figure of the checks ir and
power of report.json. A missing check is an error.
"""
import json
import sys


def main(argv):
    if len(argv) != 3:
        print("usage: ir_excerpt.py REPORT_JSON HEADER", file=sys.stderr)
        return 2
    report = json.load(open(argv[1]))
    print(f"{argv[2]} (verdict of the run: {report['verdict']})")
    print()
    for name in ("ir", "power"):
        check = report["checks"].get(name)
        if check is None:
            print(f"ir_excerpt: no check {name} in {argv[1]}", file=sys.stderr)
            return 1
        print(f"{name}: {check['status']}")
        for item in check.get("items", []):
            print(f"  {item['name']}: {item['text']}")
        for note in check.get("notes", []):
            print(f"  note: {note}")
        for figure, value in check.get("figures", {}).items():
            print(f"  {figure} {value['value']:.4g}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
