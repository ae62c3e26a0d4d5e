"""Worst setup and hold path of each mode and corner from a sign-off run, for runs/.

usage: worst_paths.py SIGNOFF_FOLDER HEADER [MODE:CORNER ...]

For each MODE:CORNER (default: func and shift at SS and FF) prints the
path with the least slack in timing/MODE/CORNER/setup.rpt and hold.rpt, up
to its slack line. A missing report, or one without a slack line, fails, so an excerpt
never stands for a path that was not timed.
"""
import os
import sys

DEFAULT_VIEWS = ["func:SS", "func:FF", "shift:SS", "shift:FF"]


def worst_path(path):
    """The lines of the report's path with the least slack, up to and
    including its slack line; the report lists its paths by path group, so
    the first is not always the worst."""
    if not os.path.isfile(path):
        sys.exit(f"{path}: no report")
    paths = []
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                lines = []
            lines.append(line.rstrip("\n"))
            if "slack (" in line:
                try:
                    slack = float(line.split()[0])
                except ValueError:
                    sys.exit(f"{path}: unparsed slack line: {line.strip()}")
                paths.append((slack, lines))
                lines = []
    if not paths:
        sys.exit(f"{path}: no path with a slack line")
    return min(paths, key=lambda found: found[0])[1]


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
            print("\n".join(worst_path(report)))


if __name__ == "__main__":
    main(sys.argv)
