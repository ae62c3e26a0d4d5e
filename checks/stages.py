import glob
import os
import re
import sys

# the flow writes build/LEVEL/NUMBER_NAME.odb, one a stage, in stage order
STAGE_FILE = re.compile(r"^(\d+)_\w+\.odb$")


def stage_of(path):
    match = STAGE_FILE.match(os.path.basename(path))
    return int(match.group(1)) if match else None


def newest(level):
    found = []
    for path in glob.glob(f"build/{level}/*.odb"):
        stage = stage_of(path)
        if stage is not None:
            found.append((stage, os.path.getmtime(path), path))
    return max(found)[2] if found else None


# the newest database of a level, for checks that run outside Python
if __name__ == "__main__":
    path = newest(sys.argv[1])
    if path is None:
        print(f"FAIL {sys.argv[2]}: no stage database in build/{sys.argv[1]}")
        sys.exit(1)
    print(path)
