"""The hand-off abstract of a level: the router's abstract, held to the layout's pins, with the reserved tracks of
the top's highest layer opened in its obstruction."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the abstract that the router wrote")
parser.add_argument("--pins", required=True, help="pins.tsv of the layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"abstract: FAIL {text}")


def number(value):
    return f"{round(value, 4):.4f}".rstrip("0").rstrip(".")


die = None
pins = {}
reserved = None
for line in open(args.pins):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "die":
        die = [float(value) for value in fields[1:5]]
    elif fields[0] == "pin":
        name, direction, use, layer = fields[1:5]
        pins.setdefault(name, set()).add((layer,) + tuple(round(float(value), 4) for value in fields[5:9]))
    elif fields[0] == "reserved":
        reserved = (fields[1],) + tuple(float(value) for value in fields[2:6])
if die is None or not pins:
    fail(f"no die or no pins in {args.pins}")

text = open(args.lef).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S)
if not macro:
    fail(f"no macro in {args.lef}")
body = macro.group(2)
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
if not size or abs(float(size.group(1)) - (die[2] - die[0])) > 1e-4 or abs(float(size.group(2)) - (die[3] - die[1])) > 1e-4:
    fail("the abstract's size is not the die's")

# pins of the abstract against the layout
found = {}
for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
    shapes = set()
    layer = None
    for line in pin_body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.add((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
    found[name] = shapes
missing = sorted(set(pins) - set(found))
extra = sorted(set(found) - set(pins))
moved = sorted(name for name in pins if name in found and found[name] != pins[name])
if missing or extra or moved:
    fail(f"pins of the abstract differ from the layout: {len(missing)} missing ({' '.join(missing[:3])}), "
         f"{len(extra)} extra, {len(moved)} with other shapes ({' '.join(moved[:3])})")

# the obstruction of the reserved layer, cut open along every reserved track
if reserved:
    layer, first, step, width, spacing = reserved
    obstruction = re.search(r"^    LAYER " + re.escape(layer) + r" ;\n((?:\s+RECT [^\n]*\n)+)", body, re.M)
    if not obstruction:
        fail(f"no {layer} obstruction in the router's abstract")
    rects = [[float(value) for value in line.split()[1:5]] for line in obstruction.group(1).strip().splitlines()]
    whole = [die[0], die[1], die[2], die[3]]
    if len(rects) != 1 or any(abs(a - b) > 1e-4 for a, b in zip(rects[0], whole)):
        fail(f"the {layer} obstruction is not the whole die, as the router's abstract writes an occupied layer")
    half = width / 2 + spacing
    openings = []
    x = first
    while x <= die[2] + 1e-6:
        openings.append((x - half, x + half))
        x += step
    pieces = []
    left = die[0]
    for low, high in openings:
        if low > left + 1e-6:
            pieces.append((left, min(low, die[2])))
        left = max(left, high)
    if left < die[2] - 1e-6:
        pieces.append((left, die[2]))
    lines = "".join(f"     RECT  {number(low)} {number(die[1])} {number(high)} {number(die[3])} ;\n" for low, high in pieces)
    start, end = obstruction.span(1)
    body = body[:start] + lines + body[end:]
    for name, shapes in pins.items():
        for shape in shapes:
            if shape[0] == layer and any(shape[1] < high - 1e-4 and shape[3] > low + 1e-4 for low, high in openings):
                fail(f"pin {name} lies on a reserved {layer} track")
    print(f"abstract: {len(openings)} reserved {layer} tracks opened, {number(2 * half)} um wide, "
          f"first at x {number(first)} um, every {number(step)} um")

start, end = macro.span(2)
text = text[:start] + body + text[end:]
with open(args.out, "w") as stream:
    stream.write(text)
print(f"abstract: {len(found)} pins match the layout")
