"""Read-back of a level's timing views: the endpoints of the level's own final report, and the comparison of the
netlist with its parasitics against that report and against the Liberty view."""
import argparse
import re
import sys


def final_paths(report, corners, corner):
    """the paths of the final stage's reports at one corner"""
    paths = []
    for path, default_corner in ((report, "slow"), (corners, None)):
        text = open(path).read()
        for block in re.split(r"\n(?=Startpoint: )", text):
            start = re.search(r"^Startpoint: (\S+)( \(input port)?", block, re.M)
            end = re.search(r"^Endpoint: (\S+)( \(output port)?", block, re.M)
            check = re.search(r"^Path Type: (max|min)", block, re.M)
            slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
            crpr = re.search(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism", block, re.M)
            found = re.search(r"^Corner: (\S+)", block, re.M)
            if not (start and end and check and slack):
                continue
            if (found.group(1) if found else default_corner) != corner:
                continue
            paths.append({"check": check.group(1), "start": start.group(1), "end": end.group(1),
                          "input": bool(start.group(2)), "output": bool(end.group(2)),
                          "slack": float(slack.group(1)), "crpr": float(crpr.group(1)) if crpr else 0.0})
    return paths


def references(sdc):
    """{(port, min or max): reference pin} of the port delays"""
    found = {}
    pattern = re.compile(r"^set_(?:input|output)_delay .*?-(min|max) .*?-reference_pin \[get_pins \{([^}]*)\}\] \[get_ports \{([^}]*)\}\]")
    for line in open(sdc):
        match = pattern.match(line)
        if match:
            found[(match.group(3), match.group(1))] = match.group(2)
    return found


def endpoints(args):
    corner = {"SS": "slow", "FF": "fast"}.get(args.corner)
    paths = final_paths(args.report, args.corners, corner) if corner else []
    pins = references(args.sdc)
    seen = set()
    with open(args.out, "w") as stream:
        for path in paths:
            key = (path["check"], path["start"], path["end"])
            if key in seen:
                continue
            seen.add(key)
            # an output's checks: the router's timer counts the output delay from the reference pin's arrival at
            # the pessimistic end, less the common path's pessimism, OpenSTA from the other end
            reference = "-"
            if path["output"]:
                reference = pins.get((path["end"], path["check"]), "-")
            stream.write("\t".join([path["check"], path["start"], path["end"], reference,
                                    f"{path['slack']:.2f}", f"{path['crpr']:.2f}"]) + "\n")
    print(f"{len(seen)} paths of the final report at {args.corner}")


def read_figures(path):
    figures, paths = {}, []
    for line in open(path):
        fields = line.rstrip("\n").split("\t") if "\t" in line else line.split()
        if fields[0] == "path":
            paths.append(fields[1:])
        else:
            figures[fields[0]] = fields[1:]
    return figures, paths


def read_ports(path):
    ports = {}
    for line in open(path):
        name, direction, setup, hold = line.rstrip("\n").split("\t")
        ports[name] = (direction, setup, hold)
    return ports


def value(text):
    return None if text == "none" else float(text)


def final_figures(report):
    figures = {}
    for line in open(report):
        for key, pattern in (("setup_tns", r"^tns max (\S+)"), ("setup_wns", r"^wns max (\S+)"),
                             ("hold_wns", r"^worst slack min (\S+)")):
            match = re.match(pattern, line)
            if match:
                figures[key] = match.group(1)
    return figures


def clock_tree(lib):
    """{clock pin: (min rise, max rise)} of the clock tree arcs, at the first slew of each table"""
    text = open(lib).read()
    found = {}
    for pin, body in re.findall(r'pin\("?([^")]+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        for kind in ("min", "max"):
            match = re.search(r"timing_type : " + kind + r"_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([^,\"]+)", body)
            if match:
                found.setdefault(pin, {})[kind] = float(match.group(1))
    return found


def compare_paths(listed, paths, sta):
    """(worst difference, rows, missing) of the final report's paths timed again; OpenSTA reads an output's
    reference pin at the other end of its range, so its slack loses that difference"""
    worst, rows, missing = 0.0, [], []
    for (check, start, end, reference, flow, crpr), (_, _, _, slack, late, early) in zip(listed, paths):
        flow = float(flow)
        if slack == "none":
            missing.append(f"no {check} path from {start} to {end}")
            continue
        shift = 0.0
        if sta and reference != "-":
            shift = value(late) - value(early) - abs(float(crpr))
        difference = float(slack) - shift - flow
        worst = max(worst, abs(difference))
        rows.append(f"     {check} {start} -> {end}: final {flow:.2f}, read back {float(slack):.2f}"
                    + (f", less {shift:.2f} for the reference pin" if shift else "")
                    + f", difference {difference:+.2f} ps")
    return worst, rows, missing


def port_differences(reference_ports, model_ports, skipped):
    """{(check, direction): [(view minus reference, port)]} and the port checks timed on one side only"""
    differences = {("setup", "input"): [], ("setup", "output"): [], ("hold", "input"): [], ("hold", "output"): []}
    unmatched = []
    for name, (direction, setup, hold) in reference_ports.items():
        if name in skipped:
            continue
        if name not in model_ports:
            unmatched.append(f"{name} missing")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            mine, theirs = reference_ports[name][index], model_ports[name][index]
            if (mine == "none") != (theirs == "none"):
                unmatched.append(f"{name} {check} {mine} against {theirs}")
            elif mine != "none" and direction in ("input", "output"):
                differences[(check, direction)].append((float(theirs) - float(mine), name))
    return differences, unmatched


def judge(args):
    lines, failures = [], 0

    def result(verdict, item, detail):
        nonlocal failures
        failures += verdict == "FAIL"
        lines.append(f"{verdict:<4} {item:<22} {detail}")

    # netlist and parasitics against the final stage's own report, in the router and in OpenSTA; where the views
    # come from other parasitics than the final stage's, the paths are timed in sessions of their own on the
    # final stage's
    listed = [line.rstrip("\n").split("\t") for line in open(args.paths)] if args.paths else []
    timed = {}
    for item, source, sta, tolerance in (("final-paths", args.router_paths_netlist or args.router_netlist, False,
                                          args.flow_tolerance),
                                         ("sta-final-paths", args.paths_netlist or args.netlist, True,
                                          args.sta_flow_tolerance)):
        figures, paths = read_figures(source)
        timed[item] = figures
        miss = "FAIL" if item == "final-paths" else "open"
        if args.mode != "func":
            result("note", item, f"the final stage reports mode func only, so mode {args.mode} has no paths to compare")
            continue
        if args.corner not in ("SS", "FF"):
            result("note", item, f"the final stage reports no {args.corner} corner")
            continue
        if not listed:
            result("FAIL", item, "no path of the final report to compare")
            continue
        if len(paths) != len(listed):
            result("FAIL", item, f"{len(listed)} paths listed, {len(paths)} timed")
            continue
        worst, rows, missing = compare_paths(listed, paths, sta)
        for text in missing:
            result(miss, item, text)
        verdict = "PASS" if worst <= tolerance else miss
        timer = "the router" if item == "final-paths" else "OpenSTA"
        result(verdict, item, f"{len(rows)} paths of the final report timed in {timer}, worst difference "
               f"{worst:.2f} ps against {tolerance} ps")
        lines.extend(rows)

    own = final_figures(args.final) if args.corner == "SS" and args.mode == "func" else {}
    for item, timer in (("final-paths", "router"), ("sta-final-paths", "OpenSTA")):
        figures = timed[item]
        summary = ", ".join(f"{key} {figures[key][0]} ps" for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
                            if key in figures)
        lines.append(f"info {'netlist-' + timer:<22} {summary}; {figures.get('setup_fails', ['?'])[0]} setup and "
                     f"{figures.get('hold_fails', ['?'])[0]} hold failing endpoints"
                     + (f"; final report: wns {own.get('setup_wns')}, tns {own.get('setup_tns')}, "
                        f"worst hold {own.get('hold_wns')} ps (both corners)" if own and timer == "router" else ""))

    # ports whose bounds the view leaves out: neither the view nor the port constraints time them, and the
    # netlist times them with the level's own SDC
    router_ports = read_ports(args.router)
    sta_ports = read_ports(args.boundary)
    model_ports = read_ports(args.model)
    left_out = [name for name in open(args.left_out).read().split() if name]
    netlist_figures, _ = read_figures(args.router_netlist)
    for name in left_out:
        timed_view = [check for index, check in ((1, "setup"), (2, "hold"))
                      if name not in model_ports or model_ports[name][index] != "none"]
        if timed_view:
            result("FAIL", "left-out", f"{name}: bound left out of the view, but the view times its "
                   f"{' and '.join(timed_view)} check")
            continue
        bound = netlist_figures.get(f"port_{name}")
        seen = f"; the router reads {bound[0]} ps of setup slack on the netlist with the level's SDC" if bound else ""
        result("PASS", "left-out", f"{name}: bound left out of the view and of the port constraints{seen}")

    # the Liberty view against the netlist, port by port, with the same boundary constraints: the router's
    # timing judges, OpenSTA's is reported
    constant = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]*)\}\]", open(args.boundary_sdc).read(), re.M))
    skipped = constant | set(left_out)
    cross, _ = port_differences(router_ports, sta_ports, skipped)
    for item, reference, optimism, pessimism, miss in (
            ("liberty", router_ports, args.optimism, args.pessimism, "FAIL"),
            ("sta-liberty", sta_ports, args.sta_optimism, args.sta_pessimism, "open")):
        differences, unmatched = port_differences(reference, model_ports, skipped)
        if unmatched:
            result(miss, item + "-ports", f"{len(unmatched)} port checks timed on one side only: {'; '.join(unmatched[:4])}")
        if sum(len(values) for values in differences.values()) == 0:
            result("FAIL", item + "-ports", "no port timed on both sides")
        for (check, direction), values in differences.items():
            if not values:
                continue
            values.sort()
            low, high = values[0], values[-1]
            bad = [entry for entry in values if entry[0] > optimism or entry[0] < -pessimism]
            detail = (f"{len(values)} ports, view minus netlist {low[0]:+.2f} ({low[1]}) to {high[0]:+.2f} ps ({high[1]}), "
                      f"allowed {-pessimism:+.1f} to {optimism:+.1f} ps")
            if bad:
                detail += f"; {len(bad)} outside: " + ", ".join(f"{name} {difference:+.2f}" for difference, name in
                                                               sorted(bad, key=lambda entry: -abs(entry[0]))[:6])
            if item == "sta-liberty" and cross[(check, direction)]:
                apart = sorted(cross[(check, direction)])
                detail += (f"; OpenSTA minus router on the netlist {apart[0][0]:+.2f} ({apart[0][1]}) to "
                           f"{apart[-1][0]:+.2f} ps ({apart[-1][1]})")
            result(miss if bad else "PASS", f"{item}-{check}-{direction}", detail)

    # clock insertion delay
    tree = clock_tree(args.lib)
    boundary_figures, _ = read_figures(args.boundary_figures) if args.boundary_figures else ({}, [])
    for clock in args.clock:
        if clock not in tree or "min" not in tree[clock] or "max" not in tree[clock]:
            result("FAIL", f"insertion-{clock}", f"no clock tree delay on pin {clock} of the Liberty view")
            continue
        latency = boundary_figures.get(f"latency_{clock}")
        seen = f"; registers {latency[0]} to {latency[2]} ps, mean {latency[1]} ps in the netlist" if latency else ""
        result("PASS", f"insertion-{clock}", f"{tree[clock]['min']:.2f} to {tree[clock]['max']:.2f} ps at pin {clock}{seen}")

    text = "\n".join(lines)
    print(text)
    with open(args.out, "w") as stream:
        stream.write(text + "\n")
    sys.exit(1 if failures else 0)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
listing = commands.add_parser("endpoints")
listing.add_argument("--report", required=True)
listing.add_argument("--corners", required=True)
listing.add_argument("--corner", required=True)
listing.add_argument("--sdc", required=True)
listing.add_argument("--out", required=True)
judging = commands.add_parser("judge")
judging.add_argument("--mode", required=True)
judging.add_argument("--corner", required=True)
judging.add_argument("--netlist", required=True, help="figures of the netlist in OpenSTA")
judging.add_argument("--router-netlist", required=True, help="figures of the netlist in the router")
judging.add_argument("--paths", help="the final report's paths")
judging.add_argument("--paths-netlist", help="figures and paths of the netlist in OpenSTA on the final stage's "
                     "parasitics, where the views come from others")
judging.add_argument("--router-paths-netlist", help="the same in the router")
judging.add_argument("--final", required=True, help="the final stage's report")
judging.add_argument("--boundary", required=True, help="port slacks of the netlist in OpenSTA")
judging.add_argument("--router", required=True, help="port slacks of the netlist in the router")
judging.add_argument("--boundary-figures", help="figures of the boundary session")
judging.add_argument("--boundary-sdc", required=True, help="the constraints of the port sessions")
judging.add_argument("--left-out", required=True, help="ports whose bounds the view leaves out")
judging.add_argument("--model", required=True, help="port slacks of the Liberty view")
judging.add_argument("--lib", required=True)
judging.add_argument("--clock", action="append", default=[])
judging.add_argument("--flow-tolerance", type=float, required=True)
judging.add_argument("--optimism", type=float, required=True)
judging.add_argument("--pessimism", type=float, required=True)
judging.add_argument("--sta-flow-tolerance", type=float, required=True)
judging.add_argument("--sta-optimism", type=float, required=True)
judging.add_argument("--sta-pessimism", type=float, required=True)
judging.add_argument("--out", required=True)
args = parser.parse_args()
if args.command == "endpoints":
    endpoints(args)
else:
    judge(args)
