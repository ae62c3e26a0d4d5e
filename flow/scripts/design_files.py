import json
import os
import re
import sys

# The RTL files that a design file lists, or none while it is missing.
# With a hardened block's design file as the second argument, the files
# that only the block needs stay out, so that its banks need no view here.


def listed(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def defined(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*(?:module|package)\s+(\w+)", handle.read(), re.M))


design = listed(sys.argv[1])
files = design["files"] if design else []
if len(sys.argv) > 2 and design:
    block = listed(sys.argv[2])
    own = [name for name in files if name in block["files"]]
    kept = [name for name in files if name not in own]
    changed = True
    while changed:
        text = "".join(open(name).read() for name in kept)
        used = set(re.findall(r"\w+", text)) - {block["top"]}
        shared = [name for name in own if name not in kept and defined(name) & used]
        kept += shared
        changed = bool(shared)
    files = [name for name in files if name in kept]
print(" ".join(files))
