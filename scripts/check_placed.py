#!/usr/bin/env python3
"""Fail on negative placed slack that signoff/pending does not list."""

import re
import sys
from pathlib import Path

level = sys.argv[1]
report = Path(f"build/{level}/reports/3_place.txt")
pending = Path("signoff/pending")

if not report.exists():
    print(f"FAIL {level}: no placement report {report}")
    sys.exit(1)

figures = {}
for line in report.read_text().splitlines():
    match = re.match(r"^(wns|tns) max (\S+)$", line.strip())
    if match:
        figures[match.group(1)] = float(match.group(2))

missing = {"wns", "tns"} - figures.keys()
if missing:
    print(f"FAIL {level}: report lacks {', '.join(sorted(missing))}")
    sys.exit(1)

listed = set()
if pending.exists():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

key = f"placed_slack_{level}"
print(f"{level}: placed WNS {figures['wns']:.1f} ps, TNS {figures['tns']:.1f} ps")
if figures["wns"] < 0 and key not in listed:
    print(f"FAIL {level}: negative placed slack, and signoff/pending has no row {key}")
    sys.exit(1)
if figures["wns"] >= 0 and key in listed:
    print(f"FAIL {level}: signoff/pending lists {key}, but placed slack is met")
    sys.exit(1)
print(f"PASS {level}")
