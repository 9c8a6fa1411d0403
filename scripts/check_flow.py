#!/usr/bin/env python3
"""Hold a level's furthest flow stage to signoff/pending: routed, no router violations, no negative slack."""

import re
import sys
from pathlib import Path

STAGES = ["6_final", "5_drt", "5_grt", "4_cts", "3_place"]

level = sys.argv[1]
build = Path("build") / level
pending = Path("signoff/pending")

listed = set()
if pending.exists():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

reached = None
for stage in STAGES:
    if (build / "reports" / f"{stage}.txt").exists() and (build / f"{stage}.def").exists():
        reached = stage
        break
if reached is None:
    print(f"FAIL {level}: no placed layout with its report under {build}")
    sys.exit(1)

figures = {}
for line in (build / "reports" / f"{reached}.txt").read_text().splitlines():
    match = re.match(r"^(wns|tns) max (\S+)$", line.strip())
    if match:
        figures[match.group(1)] = float(match.group(2))
missing = {"wns", "tns"} - figures.keys()
if missing:
    print(f"FAIL {level}: {reached} report lacks {', '.join(sorted(missing))}")
    sys.exit(1)

markers = None
drc = build / "reports" / "5_drt_drc.rpt"
if reached in ("5_drt", "6_final"):
    if not drc.exists():
        print(f"FAIL {level}: routed, but no router check report {drc}")
        sys.exit(1)
    markers = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))

print(f"{level}: reached {reached}, WNS {figures['wns']:.1f} ps, TNS {figures['tns']:.1f} ps"
      + ("" if markers is None else f", {markers} router violations"))

failures = []

def hold(key, missed):
    if missed and key not in listed:
        failures.append(f"signoff/pending has no row {key}")
    if not missed and key in listed:
        failures.append(f"signoff/pending lists {key}, which no longer fails")

hold(f"route_{level}", reached != "6_final")
hold(f"slack_{level}", figures["wns"] < 0)
hold(f"drc_{level}", bool(markers))

for failure in failures:
    print(f"FAIL {level}: {failure}")
if failures:
    sys.exit(1)
print(f"PASS {level}")
