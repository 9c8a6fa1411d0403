"""Record the copied final layout of one level, and refuse a copy whose files come from different runs."""
import argparse
import datetime
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--folder", required=True, help="the copy")
parser.add_argument("--source", required=True, help="the level's build folder")
parser.add_argument("--sdc", nargs="+", required=True, help="the constraints that the views are written from")
parser.add_argument("--parasitics", default="6_final.spef",
                    help="the parasitics that the views are written from: the final stage's, or 6_views.spef, whose "
                    "stamp views.inputs must list the copied 6_final.def")
args = parser.parse_args()

# the final stage writes the parasitics just after the database; the GDS stage runs later
WINDOW_S = 900
names = ["6_final.odb", "6_final.spef", "6_final.gds"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


mtime = {}
for name in names:
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"handoff inputs {args.level}: FAIL no {path}")
    mtime[name] = os.path.getmtime(path)

problems = []
if mtime["6_final.spef"] < mtime["6_final.odb"]:
    problems.append("6_final.spef is older than 6_final.odb")
if mtime["6_final.spef"] - mtime["6_final.odb"] > WINDOW_S:
    problems.append("6_final.spef was written more than 15 minutes after 6_final.odb")
# the GDS stage runs again only when the final layout's DEF changes, so an older GDS serves a database whose DEF
# is the one that the GDS stage's stamp of inputs lists
gds_note = ""
if mtime["6_final.gds"] < mtime["6_final.odb"]:
    stamp_of_gds = {}
    stamp_path = os.path.join(args.folder, "gds.inputs")
    if os.path.isfile(stamp_path):
        for line in open(stamp_path):
            digest, name = line.split()
            stamp_of_gds[os.path.basename(name)] = digest
    def_path = os.path.join(args.folder, "6_final.def")
    if not os.path.isfile(def_path) or os.path.getmtime(def_path) < mtime["6_final.odb"] - WINDOW_S:
        problems.append("6_final.gds is older than 6_final.odb, and no 6_final.def of the same final stage")
    elif stamp_of_gds.get("6_final.def") != sha256(def_path):
        problems.append("6_final.gds is older than 6_final.odb and was made from another 6_final.def")
    else:
        gds_note = f"6_final.gds older than 6_final.odb, made from the same 6_final.def {sha256(def_path)}"
# the views are written from the constraints that the final stage read, as its stamp of inputs lists them
stamp_of_final = {}
for line in open(os.path.join(args.folder, "final.inputs")):
    digest, name = line.split()
    stamp_of_final[os.path.basename(name)] = digest
for path in args.sdc:
    name = os.path.basename(path)
    if name not in stamp_of_final:
        problems.append(f"the final stage did not read {name}")
    elif sha256(path) != stamp_of_final[name]:
        problems.append(f"{path} differs from the {name} that the final stage read")
# parasitics other than the final stage's are an extraction of the final DEF, made later by its own stage
if args.parasitics != "6_final.spef":
    path = os.path.join(args.folder, args.parasitics)
    stamp_path = os.path.join(args.folder, "views.inputs")
    def_path = os.path.join(args.folder, "6_final.def")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"handoff inputs {args.level}: FAIL no {path}")
    mtime[args.parasitics] = os.path.getmtime(path)
    names.append(args.parasitics)
    stamp_of_views = {}
    if os.path.isfile(stamp_path):
        for line in open(stamp_path):
            digest, name = line.split()
            stamp_of_views[os.path.basename(name)] = digest
    if not os.path.isfile(def_path):
        problems.append(f"{args.parasitics} needs the 6_final.def that it was extracted from")
    elif stamp_of_views.get("6_final.def") != sha256(def_path):
        problems.append(f"{args.parasitics} was extracted from another 6_final.def")
if problems:
    sys.exit(f"handoff inputs {args.level}: FAIL " + "; ".join(problems))

print(f"level {args.level}")
for path in args.sdc:
    print(f"constraints {path} {sha256(path)}")
print(f"source {os.path.realpath(args.source)}")
for name in names:
    path = os.path.join(args.folder, name)
    print(f"{name} {stamp(mtime[name])} {os.path.getsize(path)} {sha256(path)}")
if gds_note:
    print(gds_note)
