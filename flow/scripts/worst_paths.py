"""Worst setup and hold path of each mode and corner from a sign-off run, for runs/.

usage: worst_paths.py SIGNOFF_FOLDER HEADER [MODE:CORNER ...]

For each MODE:CORNER (default: func and shift at SS and FF) prints the
first path of timing/MODE/CORNER/setup.rpt and hold.rpt, up to its slack
line. A missing report, or one without a slack line, fails, so an excerpt
never stands for a path that was not timed.
"""
import os
import sys

DEFAULT_VIEWS = ["func:SS", "func:FF", "shift:SS", "shift:FF"]


def first_path(path):
    """The lines of the report's first path, up to and including its slack."""
    if not os.path.isfile(path):
        sys.exit(f"{path}: no report")
    lines = []
    with open(path) as handle:
        for line in handle:
            if not lines and not line.startswith("Startpoint:"):
                continue
            lines.append(line.rstrip("\n"))
            if "slack (" in line:
                return lines
    sys.exit(f"{path}: no path with a slack line")


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    folder, header, views = argv[1], argv[2], argv[3:] or DEFAULT_VIEWS
    print(header)
    for view in views:
        mode, corner = view.split(":")
        for side in ("setup", "hold"):
            report = os.path.join(folder, "timing", mode, corner, f"{side}.rpt")
            print()
            print(f"== {side}, mode {mode}, corner {corner} ({os.path.relpath(report, folder)})")
            print("\n".join(first_path(report)))


if __name__ == "__main__":
    main(sys.argv)
