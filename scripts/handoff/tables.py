"""Pin order and port budgets of a level, from its layout's pins, the constraints written from the layout in each
mode, and the port budgets of its sign-off configuration."""
import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
parser.add_argument("--signoff", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

EPSILON = 1e-4

# layout
die = None
shapes = {}
for line in open(args.pins):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "die":
        die = [float(value) for value in fields[1:5]]
    elif fields[0] == "pin" and fields[3] not in ("POWER", "GROUND"):
        shapes.setdefault(fields[1], []).append((fields[2], fields[4], [float(value) for value in fields[5:9]]))
if die is None or not shapes:
    sys.exit(f"tables: FAIL no die or no signal pins in {args.pins}")


def edge_of(box):
    x0, y0, x1, y1 = box
    if x0 <= die[0] + EPSILON:
        return "west", (y0 + y1) / 2
    if x1 >= die[2] - EPSILON:
        return "east", (y0 + y1) / 2
    if y0 <= die[1] + EPSILON:
        return "south", (x0 + x1) / 2
    if y1 >= die[3] - EPSILON:
        return "north", (x0 + x1) / 2
    return None, None


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# constraints of each mode
delay = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]*)\}\](.*?)\[get_ports \{([^}]*)\}\]\s*$")
source = re.compile(r"^create_clock -name (\S+) .*\[get_ports \{([^}]*)\}\]")
exception = re.compile(r"^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\b(.*)$")
budgets = {}
clock_ports = {}
exceptions = {}
modes = []
for pair in args.sdc:
    mode, path = pair.split("=", 1)
    modes.append(mode)
    for line in re.sub(r"\\\n\s*", " ", open(path).read()).splitlines():
        line = line.strip()
        match = delay.match(line)
        if match:
            kind, value, clock, options, port = match.groups()
            side = "max" if "-max" in options else "min" if "-min" in options else "both"
            anchor = "mean" if "-reference_pin" in options else "port"
            entry = budgets.setdefault((mode, port), {"clock": clock, "anchor": anchor})
            for which in (["min", "max"] if side == "both" else [side]):
                entry[f"{kind}_{which}"] = float(value)
            continue
        match = source.match(line)
        if match:
            for port in match.group(2).split():
                clock_ports[port] = match.group(1)
            continue
        match = exception.match(line)
        if match:
            label = match.group(1).replace("set_", "")
            if " -hold" in match.group(2) or " -setup" in match.group(2):
                label += " (hold)" if " -hold" in match.group(2) else " (setup)"
            value = re.search(r"\s(-?\d+(?:\.\d+)?)\s*$", match.group(2))
            if value and label.endswith("delay"):
                label += f" {float(value.group(1)):g}"
            for port in re.findall(r"\[get_ports \{([^}]*)\}\]", match.group(2)):
                for name in port.split():
                    exceptions.setdefault((mode, name), set()).add(label)

# port budgets of the sign-off configuration, with its included files
configuration = {}
pending = [args.signoff]
while pending:
    path = pending.pop()
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    for entry in data.get("timing", {}).get("port", []):
        configuration.setdefault("ports", []).append(entry)
    if "include" in data:
        # an included file beside the configuration stands for the project's copy that it names
        beside = os.path.join(os.path.dirname(path), os.path.basename(data["include"]))
        pending.append(beside if os.path.isfile(beside) else data["include"])


def signoff_budget(mode, port):
    base = bit_key(port)[0]
    found = {}
    for entry in configuration.get("ports", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if mode not in entry.get("modes", modes):
            continue
        if not any(fnmatch.fnmatchcase(base, name) or fnmatch.fnmatchcase(port, name) for name in names):
            continue
        for kind in ("input", "output"):
            if f"{kind}_ns" in entry and kind not in found:
                found[kind] = [1000 * value for value in entry[f"{kind}_ns"]]
    return found


def ps(value):
    return "" if value is None else f"{value:.1f}"


# pin order
rows = []
for name, pin_shapes in shapes.items():
    direction, layer, box = pin_shapes[0]
    edge, position = edge_of(box)
    if edge is None:
        sys.exit(f"tables: FAIL pin {name} does not touch the die edge")
    clock = clock_ports.get(name)
    if clock:
        clock = f"{clock} (source)"
    else:
        clocks = sorted({budgets[(mode, name)]["clock"] for mode in modes if (mode, name) in budgets})
        clock = " ".join(clocks) if clocks else "none"
    rows.append((edge, position, name, direction.lower(), layer, clock))
order = {"west": 0, "north": 1, "east": 2, "south": 3}
rows.sort(key=lambda row: (order[row[0]], row[1], bit_key(row[2])))
pins_file = os.path.join(args.out, f"{args.level}_pins.csv")
with open(pins_file, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["pin", "direction", "edge", "layer", "position_um", "clock"])
    for edge, position, name, direction, layer, clock in rows:
        writer.writerow([name, direction, edge, layer, f"{position:.3f}", clock])

# budgets
disagreements = []
budget_file = os.path.join(args.out, f"{args.level}_budgets.csv")
with open(budget_file, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["pin", "mode", "clock", "counted_from", "input_min_ps", "input_max_ps", "output_min_ps",
                     "output_max_ps", "exceptions", "signoff_input_ps", "signoff_output_ps", "agrees"])
    for edge, position, name, direction, layer, clock in sorted(rows, key=lambda row: bit_key(row[2])):
        for mode in modes:
            entry = budgets.get((mode, name))
            cut = "; ".join(sorted(exceptions.get((mode, name), [])))
            if entry is None and not cut:
                continue
            entry = entry or {}
            configured = {kind: budget for kind, budget in signoff_budget(mode, name).items() if kind == direction}
            agrees = []
            for kind in ("input", "output"):
                if kind in configured and (f"{kind}_min" in entry or f"{kind}_max" in entry):
                    low, high = configured[kind]
                    same = abs(entry.get(f"{kind}_min", low) - low) < 0.05 and abs(entry.get(f"{kind}_max", high) - high) < 0.05
                    agrees.append("yes" if same else "no")
                    if not same:
                        disagreements.append((name, mode, kind, entry.get(f"{kind}_min"), entry.get(f"{kind}_max"), low, high))
            writer.writerow([name, mode, entry.get("clock", ""), {"mean": "mean register clock", "port": "clock at the port"}.get(entry.get("anchor"), ""),
                             ps(entry.get("input_min")), ps(entry.get("input_max")), ps(entry.get("output_min")),
                             ps(entry.get("output_max")), cut,
                             " to ".join(ps(value) for value in configured.get("input", [])),
                             " to ".join(ps(value) for value in configured.get("output", [])),
                             "no" if "no" in agrees else "yes" if agrees else "not configured"])

print(f"tables: {len(rows)} signal pins, {sum(1 for key in budgets)} port delays by mode")
groups = {}
for name, mode, kind, low, high, budget_low, budget_high in disagreements:
    key = (bit_key(name)[0], mode, kind, low, high, budget_low, budget_high)
    groups[key] = groups.get(key, 0) + 1
for (base, mode, kind, low, high, budget_low, budget_high), count in sorted(groups.items()):
    print(f"tables: {base} ({count} bits) in mode {mode}: {kind} delay {ps(low)} to {ps(high)} ps in the SDC, "
          f"{ps(budget_low)} to {ps(budget_high)} ps in the sign-off configuration")
