"""Constraints and a wrapper netlist that time a level's ports alone, alike through its netlist and its timing view."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="the constraints that the Liberty view was written from")
parser.add_argument("--netlist", required=True, help="the level's netlist, for its port declarations")
parser.add_argument("--top", required=True)
parser.add_argument("--out-sdc", required=True)
parser.add_argument("--out-wrapper", required=True)
args = parser.parse_args()

# port delays lose their reference pins, which lie inside the level and not in the wrapper, so both sides count
# from the clock at the port; commands on anything but ports, clocks and the design are left out and counted
reference = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
inner = re.compile(r"\[get_(pins|cells|nets|lib_cells|lib_pins)\b")
kept, dropped, references = [], 0, 0
with open(args.sdc) as stream:
    commands = re.sub(r"\\\n\s*", " ", stream.read()).splitlines(keepends=True)
    for line in commands:
        line, count = reference.subn("", line)
        references += count
        if inner.search(line) or line.startswith("current_design"):
            dropped += 1
            continue
        kept.append(line)
with open(args.out_sdc, "w") as stream:
    stream.writelines(kept)
print(f"boundary constraints: {references} reference pins taken off, {dropped} commands on inner objects left out")

# ports of the top module, from its header and declarations
text = open(args.netlist).read()
module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
if not module:
    sys.exit(f"boundary: FAIL no module {args.top} in {args.netlist}")
names = [name.strip() for name in module.group(1).split(",") if name.strip()]
declarations = {}
for direction, width, declared in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
    for name in declared.split(","):
        declarations[name.strip()] = (direction, width)
missing = [name for name in names if name not in declarations]
if missing:
    sys.exit(f"boundary: FAIL no declaration of {', '.join(missing[:5])} in {args.netlist}")

lines = [f"module {args.top}_wrapper ({', '.join(names)});"]
for name in names:
    direction, width = declarations[name]
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
connections = ",\n    ".join(f".{name}({name})" for name in names)
lines.append(f"  {args.top} u_{args.top} (\n    {connections});")
lines.append("endmodule")
with open(args.out_wrapper, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"wrapper: {len(names)} ports")
