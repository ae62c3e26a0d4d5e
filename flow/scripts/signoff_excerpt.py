"""Excerpt of named checks from a sign-off report.json, for runs/.

usage: signoff_excerpt.py REPORT HEADER CHECK [CHECK ...]

Prints the header line, then each check's status, items, notes and
figures, in the order named. A check missing from the report fails, so an
excerpt never stands for a check that did not run.
"""
import json
import sys


def figure_line(name, figure):
    value = figure["value"]
    text = f"{value:.4g}" if isinstance(value, float) else str(value)
    return f"  {name} {text}"


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    report_path, header, names = argv[1], argv[2], argv[3:]
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report["checks"]
    missing = [name for name in names if name not in checks]
    if missing:
        sys.exit(f"{report_path}: no check {', '.join(missing)}")
    print(f"{header} (checks {', '.join(names)} of report.json; verdict {report['verdict']})")
    print()
    for name in names:
        check = checks[name]
        print(f"{name}: {check['status']}")
        for item in check.get("items", []):
            print(f"  {item['name']}: {item['text']}")
        for note in check.get("notes", []):
            print(f"  note: {note}")
        for figure_name, figure in check.get("figures", {}).items():
            print(figure_line(figure_name, figure))


if __name__ == "__main__":
    main(sys.argv)
