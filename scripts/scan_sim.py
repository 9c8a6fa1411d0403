#!/usr/bin/env python3
"""Shift simulation through every scan chain of one level's placed netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAIN_CONSTANTS = {"pms_bank": "BANK_CHAINS", "pms_core": "CORE_CHAINS", "pms_top": "TOP_CHAINS"}
PARTITIONS = ("pms_bank", "pms_core")

# a chain holds at most 1,000 flip-flops (Mweelrea-PMS interface, Scan)
MAX_CHAIN = 1000
EXTRA_CYCLES = 128
PERIOD_NS = 10

# cells that may stand between two scan flops
PASS_CELLS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERT_CELLS = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_CELLS = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")

level = "scan-sim"
result_file = None


class CheckError(Exception):
    pass


def fail(message):
    print(f"scan-sim {level}: FAIL {message}")
    if result_file is not None:
        result_file.write_text(f"scan-sim {level}: FAIL {message.splitlines()[0]}\n")
    sys.exit(1)


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"no {what} {path}")
    return Path(path)


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found")
    return path


def run(command, log, cwd=None, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{Path(command[0]).name} exited {result.returncode} (log {log}):\n  " + "\n  ".join(tail))


def package_value(package, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package)
    if match is None:
        raise CheckError(f"no {name} in the RTL package")
    return int(match.group(1))


# netlist reading

def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def statements(path, module):
    text = path.read_text()
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise CheckError(f"no module {module} in {path}")
    body = match.group(1)
    header_end = body.index(";")
    return body[:header_end], body[header_end + 1:].split(";")


def read_ports(path, module):
    ports = {}
    _, parts = statements(path, module)
    for statement in parts:
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if match is None:
            continue
        direction, high, low, names = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 1
        for name in names.split(","):
            ports[clean_name(name)] = (direction, width)
    return ports


def read_netlist(path, module):
    instances = {}
    aliases = {}
    for statement in statements(path, module)[1]:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|endmodule)\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if match is None:
                raise CheckError(f"unparsed line in {path}: {statement[:80]}")
            aliases[clean_name(match.group(1))] = clean_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if match is None:
            raise CheckError(f"unparsed line in {path}: {statement[:80]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\\\S+\s|\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            pin = clean_name(pin)
            if net.startswith("{"):
                items = [clean_name(item) for item in net.strip("{}").split(",")]
                for position, item in enumerate(items):
                    connections[f"{pin}[{len(items) - 1 - position}]"] = item
            elif net:
                connections[pin] = clean_name(net)
        instances[clean_name(name)] = (master, connections)
    return instances, aliases


def model_outputs(path):
    outputs = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", path.read_text(), re.S | re.M):
        name, body = match.groups()
        pins = set()
        for declaration in re.finditer(r"^\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            pins.update(clean_name(pin) for pin in declaration.group(1).split(","))
        for declaration in re.finditer(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body):
            pins.add(declaration.group(1))
        outputs[name] = pins
    return outputs


def resolve(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def drivers_of(instances, outputs, blocks):
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if master in blocks:
                if re.fullmatch(r"scan_out\[\d+\]", pin):
                    drivers[net] = (name, master, pin)
            elif pin in outputs.get(master, ()):
                drivers[net] = (name, master, pin)
    return drivers


def trace_chain(designs, module, index, prefix=""):
    # walk back from scan_out[index] to a scan_in port, through partitions where they are given
    instances, aliases, drivers = designs[module]
    net = resolve(aliases, f"scan_out[{index}]")
    flops = []
    inversions = 0
    visited = set()
    while True:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            start = int(net[8:-1])
            break
        if net in visited:
            raise CheckError(f"chain {index} loops at net {prefix}{net}")
        visited.add(net)
        if net not in drivers:
            raise CheckError(f"chain {index}: net {prefix}{net} has no driver")
        name, master, pin = drivers[net]
        connections = instances[name][1]
        if SCAN_CELLS.match(master):
            flops.append(prefix + name)
            inversions += 1
            net = resolve(aliases, connections.get("SI", ""))
        elif INVERT_CELLS.match(master):
            inversions += 1
            net = resolve(aliases, connections.get("A", ""))
        elif PASS_CELLS.match(master):
            net = resolve(aliases, connections.get("A", ""))
        elif master in designs:
            inner = int(pin[9:-1])
            inner_flops, inner_parity, inner_start = trace_chain(designs, master, inner, f"{prefix}{name}/")
            if inner_start != inner:
                raise CheckError(f"{prefix}{name}: scan_out[{inner}] is reached from scan_in[{inner_start}]")
            flops += reversed(inner_flops)
            inversions += inner_parity
            net = resolve(aliases, connections.get(f"scan_in[{inner}]", ""))
        else:
            raise CheckError(f"chain {index} passes through {prefix}{name} ({master}, pin {pin})")
    return list(reversed(flops)), inversions % 2, start


def clock_root(design, ports, flop):
    # back from a flop's clock pin through buffers, inverters and clock gates to an input port
    instances, aliases, drivers = design
    net = resolve(aliases, instances[flop][1].get("CLK", ""))
    for _ in range(64):
        if ports.get(net, ("",))[0] == "input":
            return net
        if net not in drivers:
            return f"undriven net {net}"
        name, master, _ = drivers[net]
        connections = instances[name][1]
        pin = "CLK" if "CLK" in connections else "A"
        if pin not in connections:
            return f"{name} ({master})"
        net = resolve(aliases, connections[pin])
    return f"no port within 64 cells of {flop}"


def trace_all(designs, level, chain_ports):
    chains = {}
    errors = []
    for index in chain_ports:
        chain_flops, parity, start = trace_chain(designs, level, index)
        if start != index:
            errors.append(f"scan_out[{index}] is reached from scan_in[{start}]")
        chains[index] = (chain_flops, parity)
    return chains, errors


def swap_scan_inputs(netlist, copy, first, second):
    text = netlist.read_text()
    spans = {}
    for name in (first, second):
        written = "\\" + name + " " if re.search(r"[^\w]", name) else name
        match = re.search(r"\s" + re.escape(written) + r"\s*\(([^;]*?)\.SI\(([^()]*)\)", text)
        if match is None:
            raise CheckError(f"no scan input of {name} in {netlist}")
        spans[name] = match.span(2), match.group(2)
    (first_span, first_net), (second_span, second_net) = spans[first], spans[second]
    for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
        text = text[:start] + net + text[end:]
    copy.write_text(text)
    return copy


# cell models

def cell_models(work, libraries):
    models = work / "cells.v"
    stamp = work / "cells.libs"
    listing = "\n".join(libraries)
    if models.is_file() and stamp.is_file() and stamp.read_text() == listing:
        return models
    for library in libraries:
        need_file(library, "Liberty file")
    need_tool("yosys")
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {models}.tmp\n"
    (work / "cells.ys").write_text(script)
    env = dict(os.environ, TMPDIR="/tmp")
    run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log", env=env)
    os.replace(f"{models}.tmp", models)
    stamp.write_text(listing)
    return models


# testbench

def write_bench(path, module, ports, chain_order, cycles, pattern_file, capture_file):
    lines = ["module scan_tb;", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    width = len(chain_order)
    lines.append(f"  logic [{width - 1}:0] pattern [{cycles}];")
    lines.append(f"  logic [{width - 1}:0] captured;")
    clocks = []
    for name, (direction, size) in ports.items():
        vector = f"[{size - 1}:0] " if size > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in ("clk", "pclk"):
            clocks.append(name)
            lines.append(f"  logic {name} = 1'b0;")
        elif name in ("scan_en", "test_mode", "rst_n", "presetn"):
            lines.append(f"  logic {vector}{name} = '1;")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
    if not clocks:
        raise CheckError(f"{module} has no clock port")
    lines.append("")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    .{name} ({name})" for name in ports))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    int file;")
    lines.append(f'    $readmemh("{pattern_file}", pattern);')
    lines.append(f'    file = $fopen("{capture_file}", "w");')
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for bit, index in enumerate(chain_order):
        lines.append(f"      scan_in[{index}] = pattern[cycle][{bit}];")
    lines.append("      #2;")
    lines.append("".join(f"      {clock} = 1'b1;\n" for clock in clocks).rstrip("\n"))
    lines.append(f"      #{PERIOD_NS // 2};")
    for bit, index in enumerate(chain_order):
        lines.append(f"      captured[{bit}] = scan_out[{index}];")
    lines.append('      $fwrite(file, "%h\\n", captured);')
    lines.append("".join(f"      {clock} = 1'b0;\n" for clock in clocks).rstrip("\n"))
    lines.append(f"      #{PERIOD_NS - 2 - PERIOD_NS // 2};")
    lines.append("    end")
    lines.append("    $fclose(file);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def block_stub(path, module, ports):
    lines = [f"module {module} ("]
    declarations = []
    for name, (direction, size) in ports.items():
        vector = f"[{size - 1}:0] " if size > 1 else ""
        declarations.append(f"  {direction} logic {vector}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for name, (direction, size) in ports.items():
        if direction == "output":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def bits_of(lines, width):
    rows = []
    for line in lines:
        line = line.strip()
        if not line:
            continue
        if re.search(r"[^0-9a-fA-F]", line):
            raise CheckError(f"unknown bits in the capture: {line}")
        value = int(line, 16)
        rows.append([(value >> bit) & 1 for bit in range(width)])
    return rows


def measure(sent, received, chain_bit, cycles):
    # received[t] is sampled after the edge of cycle t, so a chain of n flops gives sent[t] at t + n - 1
    given = "".join(str(row[chain_bit]) for row in sent)
    taken = "".join(str(row[chain_bit]) for row in received)
    inverted = given.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(0, cycles - EXTRA_CYCLES // 2):
        window = taken[delay:]
        if window == given[:len(window)]:
            found.append((delay + 1, 0))
        elif window == inverted[:len(window)]:
            found.append((delay + 1, 1))
    return found


def main():
    global level, result_file
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAIN_CONSTANTS))
    parser.add_argument("--netlist", required=True, help="the level's netlist with stitched chains")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="at the top: a partition's placed netlist")
    parser.add_argument("--blocks", choices=["stub", "netlist"], default="stub",
                        help="at the top: partitions as empty stubs with their ports, or as their netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=["swap-si"], help="simulate a broken copy of the netlist")
    args = parser.parse_args()
    level = args.level
    started = time.time()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    result_file = work / "result.txt"
    if result_file.exists():
        result_file.unlink()
    package = need_file(os.environ.get("PACKAGE_FILE", "rtl/pms_pkg.sv"), "RTL package").read_text()
    banks = package_value(package, "BANKS")
    bank_chains = package_value(package, "BANK_CHAINS")
    core_chains = package_value(package, "CORE_CHAINS")
    chain_count = package_value(package, CHAIN_CONSTANTS[level])
    first = banks * bank_chains + core_chains if level == "pms_top" else 0
    chain_ports = list(range(first, first + chain_count))

    for tool in ("yosys", "verilator"):
        need_tool(tool)
    libraries = os.environ.get("LIBS_SS", "").split()
    if not libraries:
        raise CheckError("LIBS_SS is empty")
    models = sorted(Path("tb/models").glob("*.sv"))
    if not models:
        raise CheckError("no models in tb/models")
    netlist = need_file(args.netlist, "netlist").resolve()
    cells = cell_models(work.parent, libraries)
    outputs = model_outputs(cells)
    for model in models:
        outputs.update(model_outputs(model))

    # partitions at the top
    sources = [cells] + [model.resolve() for model in models]
    blocks = {}
    block_files = dict(item.split("=", 1) for item in args.block)
    if level == "pms_top":
        for name in PARTITIONS:
            if name not in block_files:
                raise CheckError(f"no netlist given for partition {name}")
            block = need_file(block_files[name], "partition netlist").resolve()
            blocks[name] = read_ports(block, name)
            outputs[name] = {port for port, (direction, _) in blocks[name].items() if direction == "output"}
            if args.blocks == "netlist":
                sources.append(block)
            else:
                stub = work / f"{name}_stub.sv"
                block_stub(stub, name, blocks[name])
                sources.append(stub)
        if args.blocks == "netlist":
            chain_ports = list(range(first + chain_count))

    # every netlist that is simulated needs a model for each cell
    designs = {level: read_netlist(netlist, level)}
    if args.blocks == "netlist":
        for name in blocks:
            designs[name] = read_netlist(Path(block_files[name]), name)
    used = {}
    for instances, _ in designs.values():
        for master, connections in instances.values():
            used[master] = used.get(master, False) or bool(connections)
    missing = sorted(m for m in used if m not in outputs and m not in blocks)
    unmodelled = [m for m in missing if used[m]]
    if unmodelled:
        raise CheckError(f"no simulation model for {', '.join(unmodelled[:8])}")
    if missing:
        stub = work / "physical_cells.v"
        stub.write_text("".join(f"module {m};\nendmodule\n" for m in missing))
        sources.append(stub)

    # chains as stitched
    instances = designs[level][0]
    for name, (module_instances, module_aliases) in list(designs.items()):
        designs[name] = (module_instances, module_aliases,
                         drivers_of(module_instances, outputs, blocks if name == level else {}))
    flops = {name for name, (master, _) in instances.items() if SCAN_CELLS.match(master)}
    plain = sorted(name for name, (master, _) in instances.items()
                   if re.match(r"^(DFF|DHL|DLL|SDFL)", master))
    for name in designs:
        if name == level:
            continue
        block_instances = designs[name][0]
        for copy in [inst for inst, (master, _) in instances.items() if master == name]:
            flops |= {f"{copy}/{inst}" for inst, (master, _) in block_instances.items() if SCAN_CELLS.match(master)}
            plain += sorted(f"{copy}/{inst}" for inst, (master, _) in block_instances.items()
                            if re.match(r"^(DFF|DHL|DLL|SDFL)", master))
    chains, errors = trace_all(designs, level, chain_ports)

    # a broken copy, to see the check fail: two flops of different chains trade their scan inputs
    if args.fault == "swap-si":
        first_flop = chains[chain_ports[0]][0][len(chains[chain_ports[0]][0]) // 2]
        second_flop = chains[chain_ports[1]][0][len(chains[chain_ports[1]][0]) // 2]
        netlist = swap_scan_inputs(netlist, work / "netlist_fault.v", first_flop, second_flop)
        print(f"scan-sim {level}: fault: {first_flop} and {second_flop} trade their SI nets in {netlist}")
        instances, aliases = read_netlist(netlist, level)
        designs[level] = (instances, aliases, drivers_of(instances, outputs, blocks))
        chains, errors = trace_all(designs, level, chain_ports)

    on_chains = [flop for index in chain_ports for flop in chains[index][0]]
    if len(on_chains) != len(set(on_chains)):
        errors.append("a scan flop lies on two chains")
    off_chain = sorted(flops - set(on_chains))
    longest = max(len(chains[index][0]) for index in chain_ports)
    cycles = max(MAX_CHAIN, longest) + EXTRA_CYCLES

    # distinct random patterns, led by 0011 0101 on every chain
    generator = random.Random(args.seed)
    sent = []
    for cycle in range(cycles):
        if cycle < 8:
            sent.append([int("00110101"[cycle])] * len(chain_ports))
        else:
            sent.append([generator.getrandbits(1) for _ in chain_ports])
    pattern_file = work / "pattern.hex"
    pattern_file.write_text("".join(f"{sum(bit << i for i, bit in enumerate(row)):x}\n" for row in sent))
    capture_file = work / "capture.hex"
    if capture_file.exists():
        capture_file.unlink()

    bench = work / "scan_tb.sv"
    write_bench(bench, level, read_ports(netlist, level), chain_ports, cycles, pattern_file, capture_file)

    # build and run
    object_dir = work / "obj"
    if object_dir.exists():
        shutil.rmtree(object_dir)
    compile_started = time.time()
    run(["verilator", "--binary", "--timing", "--top-module", "scan_tb", "-Mdir", str(object_dir),
         "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--output-split", "20000", "-j", str(args.threads), "-CFLAGS", "-O1",
         *map(str, sources), str(netlist), str(bench)], work / "verilate.log")
    run_started = time.time()
    run([str(object_dir / "Vscan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        work / "run.log")
    finished = time.time()
    if not capture_file.is_file():
        raise CheckError("the simulation wrote no capture")
    received = bits_of(capture_file.read_text().splitlines(), len(chain_ports))
    if len(received) != cycles:
        raise CheckError(f"capture has {len(received)} cycles, {cycles} were shifted")

    # compare with the netlist's chains
    report = [f"level {level}, netlist {netlist}", f"chains {len(chain_ports)}, scan flops {len(flops)}, shifted {cycles} cycles",
              "chain  port  clock  flops  inversions  measured"]
    # one clock a chain, and at the top the pclk registers alone on the last chain
    ports = read_ports(netlist, level)
    clocks = {}
    for index in chain_ports:
        own = [flop for flop in chains[index][0] if flop in instances]
        clocks[index] = sorted({clock_root(designs[level], ports, flop) for flop in own})
        if len(clocks[index]) > 1:
            errors.append(f"chain on scan_in[{index}] mixes clocks {', '.join(clocks[index])}")
    if level == "pms_top":
        pclk_flops = {flop for flop in flops if flop in instances and clock_root(designs[level], ports, flop) == "pclk"}
        last = first + chain_count - 1
        if clocks[last] != ["pclk"] or set(chains[last][0]) != pclk_flops:
            errors.append(f"the last chain (scan_in[{last}]) is not the {len(pclk_flops)} pclk registers alone")

    for bit, index in enumerate(chain_ports):
        length, parity = len(chains[index][0]), chains[index][1]
        found = measure(sent, received, bit, cycles)
        shown = ", ".join(f"{n}{'/inv' if p else ''}" for n, p in found) or "none"
        clock = ",".join(clocks[index]) or "-"
        report.append(f"{bit:5d}  {index:4d}  {clock:5s}  {length:5d}  {'odd' if parity else 'even':10s}  {shown}")
        if found != [(length, parity)]:
            errors.append(f"chain {bit} (scan_in[{index}]): netlist {length} flops {'inverting' if parity else 'true'}, shift gave {shown}")
        if length > MAX_CHAIN:
            errors.append(f"chain {bit} (scan_in[{index}]) holds {length} flops, over {MAX_CHAIN}")
        if length == 0:
            errors.append(f"chain {bit} (scan_in[{index}]) holds no flop")
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain:
        errors.append(f"{len(plain)} flops without scan, first {plain[0]}")
    lengths = [len(chains[index][0]) for index in chain_ports]
    report += [f"error: {error}" for error in errors]
    report.append(f"time: netlist and trace {compile_started - started:.0f} s, verilate {run_started - compile_started:.0f} s, "
                  f"shift {finished - run_started:.0f} s")
    (work / "scan_sim.rpt").write_text("\n".join(report) + "\n")

    summary = (f"{len(chain_ports)} chains, {len(flops)} flops, lengths {min(lengths)} to {max(lengths)}, "
               f"{sum(p for _, p in chains.values())} with odd inversion, {finished - started:.0f} s")
    if errors:
        for error in errors[:10]:
            print(f"scan-sim {level}: {error}")
        fail(f"{summary} (report {work / 'scan_sim.rpt'})")
    result_file.write_text(f"scan-sim {level}: PASS {summary}\n")
    print(f"scan-sim {level}: PASS {summary}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail(str(error))
