#!/usr/bin/env python3
import re
import sys

netlist, module, output = sys.argv[1:4]

with open(netlist) as handle:
    text = handle.read()

# PORT DECLARATIONS
body = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if body is None:
    sys.exit(f"model_top: module {module} not found in {netlist}")
names = [name.strip() for name in body.group(1).split(",")]
declarations = {}
for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body.group(2), re.M):
    declarations[name] = (direction, (width or "").strip())
missing = [name for name in names if name not in declarations]
if missing or not names:
    sys.exit(f"model_top: no declaration for {', '.join(missing) or 'any port'}")

# TOP
lines = [f"module {module}_top ("]
lines.append(",\n".join(f"  {name}" for name in names) + ");")
for name in names:
    direction, width = declarations[name]
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
lines.append("")
lines.append(f"  {module} u_block (")
lines.append(",\n".join(f"    .{name}({name})" for name in names))
lines.append("  );")
lines.append("endmodule")

with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"model_top: {len(names)} ports")
