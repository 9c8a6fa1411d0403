"""The manifest of a level's hand-off views: every file with its size and checksum, the commit and the stage that
made it, and the final layout that it comes from."""
import argparse
import datetime
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--inputs", required=True, help="inputs.txt of the copied final layout")
parser.add_argument("--commit", required=True)
parser.add_argument("--parasitics", default="6_final.spef", help="the parasitics that the views are written from")
args = parser.parse_args()

level = args.level
layout = "scripts/handoff/views.tcl in the router"
stages = {
    f"{level}.gds": "copy of the GDS stage's 6_final.gds (flow/merge_gds.py), read by scripts/handoff/gds.py",
    f"{level}.lef": f"{layout}, task layout (write_abstract_lef), then scripts/handoff/abstract.py",
    f"{level}.v": f"{layout}, task layout (write_verilog)",
    f"{level}_pg.v": f"{layout}, task layout (write_verilog -include_pwr_gnd)",
    f"{level}_func.sdc": f"{layout}, task layout (write_sdc after the parasitics)",
    f"{level}_shift.sdc": f"{layout}, task mode (write_sdc after the parasitics)",
    f"{level}_pins.csv": "scripts/handoff/tables.py",
    f"{level}_budgets.csv": "scripts/handoff/tables.py",
}
for corner in ("SS", "TT", "FF"):
    stages[f"{level}_{corner}.lib"] = f"{layout}, task timing, mode func at {corner} alone (write_timing_model)"
    stages[f"{level}_shift_{corner}.lib"] = f"{layout}, task timing, mode shift at {corner} alone (write_timing_model)"
    if args.parasitics == "6_final.spef":
        source = "the final stage's 6_final.spef (flow/final.tcl"
    else:
        source = f"{args.parasitics}, OpenROAD's extraction of the final DEF (flow/view_parasitics.tcl"
    stages[f"{level}_{corner}.spef"] = f"copy of {source}, the kit's one extraction corner)"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


rows = []
for name, stage in stages.items():
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"manifest {level}: FAIL no {path}")
    rows.append((name, os.path.getsize(path), sha256(path), stage))

print(f"level {level}")
print(f"commit {args.commit}")
print(f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M')} UTC")
print()
print("final layout")
for line in open(args.inputs):
    if line.startswith(("6_final", args.parasitics, "source", "constraints")):
        print(f"  {line.rstrip()}")
print()
print(f"{'file':<22} {'bytes':>11}  {'sha256':<64}  stage")
for name, size, digest, stage in rows:
    print(f"{name:<22} {size:>11}  {digest}  {stage}")
