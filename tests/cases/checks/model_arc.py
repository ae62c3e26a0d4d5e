import re
import sys

# a copy of the block's timing model with one setup arc 20 ps longer: the
# first input's rising setup constraint
source, output = sys.argv[1:3]
text = open(source).read()
arc = re.compile(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)("\))')
match = arc.search(text)
if not match:
    sys.exit(f"model_arc: no setup arc in {source}")
later = f"{float(match.group(2)) + 20.0:.5f}"
text = text[:match.start(2)] + later + text[match.end(2):]
pin = re.findall(r'pin\("([^"]+)"\)', text[:match.start()])[-1]
print(f"model_arc: {pin} setup {match.group(2)} ps made {later} ps")
open(output, "w").write(text)
