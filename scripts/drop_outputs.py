#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

header_end = text.index(");")
header_start = text.index("(")
names = [name.strip() for name in text[header_start + 1:header_end].split(",")]
kept = [name for name in names if name not in ports]
text = text[:header_start + 1] + ",\n    ".join(kept) + text[header_end:]

for port in ports:
    text, count = re.subn(rf"\n(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};",
                          lambda match: f"\n{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_outputs: no output {port} in {source}")

open(target, "w").write(text)
