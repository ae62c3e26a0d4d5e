import re
import sys

# A netlist that holds one instance of the block's timing model, with the
# block's own port names, so that one SDC serves the model and the layout
liberty, cell_name, output = sys.argv[1:4]
text = open(liberty).read()

widths = {}
for match in re.finditer(r'type \("(\w+)"\) \{[^}]*bit_from : (\d+);\s*bit_to : (\d+);', text):
    widths[match.group(1)] = (int(match.group(2)), int(match.group(3)))

ports = {}
for match in re.finditer(r'pin\("([\w\[\]]+)"\) \{\s*direction : (\w+);', text):
    name = re.sub(r"\[\d+\]$", "", match.group(1))
    ports[name] = match.group(2)
if not ports:
    sys.exit(f"model_wrapper: no pins in {liberty}")

lines = [f"module {cell_name}_wrapper ("]
lines.append(",\n".join(f"  {name}" for name in ports))
lines.append(");")
for name, direction in ports.items():
    bits = f"[{widths[name][0]}:{widths[name][1]}] " if name in widths else ""
    lines.append(f"  {direction} {bits}{name};")
lines.append(f"  {cell_name} u_{cell_name} (")
lines.append(",\n".join(f"    .{name}({name})" for name in ports))
lines.append("  );")
lines.append("endmodule")
open(output, "w").write("\n".join(lines) + "\n")
