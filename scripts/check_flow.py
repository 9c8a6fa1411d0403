#!/usr/bin/env python3
"""Hold a level's furthest flow stage to signoff/pending: routed, no router violations, no negative setup
or hold slack at any corner."""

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

# setup over both corners, hold at each corner once the clocks are built, and whether every net is routed
CORNERS = ["slow", "fast"]
routed_stage = reached in ("5_drt", "6_final")
needed = {"wns", "tns"}
if reached != "3_place":
    needed |= {f"hold {corner}" for corner in CORNERS}
if routed_stage:
    needed.add("routed")

figures = {}
for line in (build / "reports" / f"{reached}.txt").read_text().splitlines():
    line = line.strip()
    match = re.match(r"^(wns|tns) max (\S+)$", line)
    if match:
        figures[match.group(1)] = float(match.group(2))
    match = re.match(r"^worst slack min (slow|fast) (-?[0-9.]+)$", line)
    if match:
        figures[f"hold {match.group(1)}"] = float(match.group(2))
    match = re.match(r"^routed (yes|no)$", line)
    if match:
        figures["routed"] = match.group(1) == "yes"
missing = needed - figures.keys()
if missing:
    print(f"FAIL {level}: {reached} report lacks {', '.join(sorted(missing))}")
    sys.exit(1)

# router violations of the last detailed route: the ECO stage's check of the whole layout once it has run
markers = None
if routed_stage:
    drc = build / "reports" / ("5_eco_drc.rpt" if reached == "6_final" else "5_drt_drc.rpt")
    if not drc.exists():
        print(f"FAIL {level}: routed, but no router check report {drc}")
        sys.exit(1)
    markers = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))

hold_text = "".join(f", hold {corner} {figures[f'hold {corner}']:.1f} ps"
                    for corner in CORNERS if f"hold {corner}" in figures)
print(f"{level}: reached {reached}, WNS {figures['wns']:.1f} ps, TNS {figures['tns']:.1f} ps{hold_text}"
      + ("" if markers is None else f", {markers} router violations in {drc.name}")
      + ("" if "routed" not in figures else ("" if figures["routed"] else ", unrouted nets")))

failures = []

def hold(key, missed):
    if missed and key not in listed:
        failures.append(f"signoff/pending has no row {key}")
    if not missed and key in listed:
        failures.append(f"signoff/pending lists {key}, which no longer fails")

hold(f"route_{level}", reached != "6_final" or not figures.get("routed", False))
hold(f"slack_{level}", figures["wns"] < 0)
for corner in CORNERS:
    if f"hold {corner}" in figures:
        hold(f"hold_{corner}_{level}", figures[f"hold {corner}"] < 0)
hold(f"drc_{level}", bool(markers))

for failure in failures:
    print(f"FAIL {level}: {failure}")
if failures:
    sys.exit(1)
print(f"PASS {level}")
