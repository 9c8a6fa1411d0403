#!/usr/bin/env python3
"""The system testbench on the assembled final netlists of pms_top, pms_core and pms_bank."""

import argparse
import json
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

LEVELS = ("pms_top", "pms_core", "pms_bank")
SRAMS = ("fakeram_256x128", "fakeram_256x64")
PHYSICAL = re.compile(r"^\s*(FILLER\w*|FILLERxp5\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")

# read latency without contention (Mweelrea-PMS plan, Targets)
READ_CYCLES_MAX = 8
SYMBOL_LANE_CYCLES_MAX = 16384


class CheckError(Exception):
    pass


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no {what} {path}")
    return path.resolve()


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found")
    return path


# netlists

def copy_netlist(source, target, level, fault_port=None, rename=None):
    """Copies a final netlist without its fill and tap cells, which have no pins."""
    modules = []
    instances = {}
    dropped = 0
    fault = None
    pending = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if PHYSICAL.match(line):
                dropped += 1
                continue
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                modules.append(match.group(1))
                if rename:
                    line = line.replace(match.group(1), rename, 1)
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[match.group(1)] = instances.get(match.group(1), 0) + 1
            if pending is not None:
                first, cell = pending
                pending = None
                if fault is None and re.search(rf"\.Y\(\s*{re.escape(fault_port)}\s*\)", line):
                    inverter = re.sub(r"^BUF", "INV", cell)
                    first = first.replace(cell, inverter, 1)
                    fault = f"{cell} driving {fault_port} replaced by {inverter}"
                writer.write(first)
            # a buffer that drives the port becomes an inverter of the same size and threshold
            if fault_port is not None and match and re.match(r"BUFx\d+\w*_ASAP7_75t_(R|L|SL)$", match.group(1)):
                if re.search(r"\.Y\(", line):
                    if fault is None and re.search(rf"\.Y\(\s*{re.escape(fault_port)}\s*\)", line):
                        inverter = re.sub(r"^BUF", "INV", match.group(1))
                        line = line.replace(match.group(1), inverter, 1)
                        fault = f"{match.group(1)} driving {fault_port} replaced by {inverter}"
                else:
                    pending = (line, match.group(1))
                    continue
            writer.write(line)
    if modules != [level]:
        raise CheckError(f"{source} defines {', '.join(modules) or 'no module'}, expected {level} alone")
    if fault_port is not None and fault is None:
        raise CheckError(f"no buffer drives {fault_port} in {source}")
    return instances, dropped, fault


def clock_skew_top(path, netlist, skew_ns):
    """pms_top around the renamed final netlist, with clk and pclk delayed by skew_ns.

    The testbench changes inputs in processes resumed at a clock edge and expects the design to take them at
    that edge, as the RTL does in this simulator. The netlist's flip-flops sit behind the clock tree's
    buffers and take them one edge later, so their clocks are delayed by less than half a period."""
    ports = []
    with open(netlist) as reader:
        for line in reader:
            match = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"^\s*(wire|[A-Za-z]\w*_ASAP7_75t_\w+|pms_\w+)\s", line):
                break
    names = {name for _, _, name in ports}
    if not {"clk", "pclk"} <= names:
        raise CheckError(f"no clk and pclk ports in {netlist}")
    lines = ["`timescale 1ns/1ps", "module pms_top ("]
    lines.append(",\n".join(f"  {direction} wire {width + ' ' if width else ''}{name}" for direction, width, name in ports))
    lines += [");", "", "  logic clk_skewed = 1'b0;", "  logic pclk_skewed = 1'b0;", "",
              f"  always @(clk) clk_skewed <= #({skew_ns}) clk;",
              f"  always @(pclk) pclk_skewed <= #({skew_ns}) pclk;", "",
              "  pms_top_final u_final (.clk(clk_skewed), .pclk(pclk_skewed), .*);", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return len(ports)


def cell_models(work, liberty_files, kit_dir, used):
    """Cell models derived from the kit's Liberty: each cell's function, flip-flops as plain always blocks.
    The Liberty has no function for the clock gates, whose models come from the kit's Verilog, with the
    latch primitive that they use."""
    need_tool("yosys")
    for library in liberty_files:
        need_file(library, "Liberty file")
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in liberty_files)
    script += f"write_verilog -noattr {work / 'cells' / 'liberty.v'}\n"
    (work / "cells").mkdir(parents=True, exist_ok=True)
    (work / "cells" / "liberty.ys").write_text(script)
    status, _, _ = timed(["yosys", "-q", "-s", str(work / "cells" / "liberty.ys")], work / "cells" / "liberty.log", 600)
    if status != 0 or not (work / "cells" / "liberty.v").is_file():
        raise CheckError(f"the cell models were not written: {log_errors(work / 'cells' / 'liberty.log')}")

    gates = sorted(name for name in used if re.match(r"ICG\w*_ASAP7_75t_(R|L|SL)$", name))
    matches = sorted(kit_dir.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if len(matches) != 1:
        raise CheckError(f"no single sequential cell model file in {kit_dir}")
    kit = matches[0].read_text()
    primitive = re.search(r"^primitive altos_latch\b.*?^endprimitive", kit, re.M | re.S)
    if primitive is None:
        raise CheckError(f"no latch primitive in {matches[0]}")
    text = "`timescale 1ns/10ps\n" + primitive.group(0) + "\n"
    for gate in gates:
        rvt = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", gate)
        module = re.search(rf"^module {rvt}\b.*?^endmodule", kit, re.M | re.S)
        if module is None:
            raise CheckError(f"no model of {rvt} in {matches[0]}")
        text += "\n" + module.group(0).replace(rvt, gate) + "\n"
    (work / "cells" / "clock_gates.v").write_text(text)
    return [(work / "cells" / "liberty.v").resolve(), (work / "cells" / "clock_gates.v").resolve()]


def defined_modules(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", Path(path).read_text(), re.M))
    return names


def lef_pins(path, macro):
    """Signal pins of a macro's LEF as {name: (direction, width)}."""
    pins = {}
    name = None
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
        elif inside and name and words[:1] == ["DIRECTION"]:
            base = re.sub(r"\[\d+\]$", "", name)
            direction = words[1].lower()
            old = pins.get(base, (direction, 0))
            pins[base] = (direction, old[1] + 1)
        elif inside and name and words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
            pins.pop(re.sub(r"\[\d+\]$", "", name), None)
            name = None
    if not pins:
        raise CheckError(f"no pins of {macro} in {path}")
    return pins


def model_ports(path, module):
    text = Path(path).read_text()
    match = re.search(rf"module\s+{module}\s*\((.*?)\);", text, re.S)
    if match is None:
        raise CheckError(f"no module {module} in {path}")
    ports = {}
    for declaration in match.group(1).split(","):
        words = re.match(r"\s*(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", declaration)
        if words is None:
            raise CheckError(f"unread port declaration '{declaration.strip()}' in {path}")
        width = abs(int(words.group(2)) - int(words.group(3))) + 1 if words.group(2) else 1
        ports[words.group(4)] = (words.group(1), width)
    return ports


def prepare(args, work):
    netlist_dir = Path(args.netlists)
    netlists = {level: need_file(netlist_dir / level / "6_final.v", f"final netlist of {level}") for level in LEVELS}
    kit_dir = Path(args.kit)
    if not kit_dir.is_dir():
        raise CheckError(f"no kit cell models in {kit_dir}")
    # the build reads copies of the sources that others may edit while it runs
    sources = work / "src"
    sources.mkdir(parents=True)
    package = need_file(Path(args.rtl) / "pms_pkg.sv", "RTL package")
    if re.search(r"^\s*module\b", package.read_text(), re.M):
        raise CheckError(f"{package} holds a module, and no RTL module may enter the netlist run")
    shutil.copy2(package, sources / package.name)
    package = (sources / package.name).resolve()
    for name in ("pms_tb_pkg.sv", "pms_tb.sv", "pms_tb_extra.svh"):
        shutil.copy2(need_file(Path(args.tb) / name, "testbench file"), sources / name)
    bench = [(sources / name).resolve() for name in ("pms_tb_pkg.sv", "pms_tb.sv")]

    # netlist copies
    report = []
    used = {}
    copies = []
    fault = None
    for level in LEVELS:
        copy = work / "netlist" / f"{level}.v"
        copy.parent.mkdir(parents=True, exist_ok=True)
        fault_port = args.fault_output if level == "pms_top" else None
        rename = "pms_top_final" if level == "pms_top" and args.clock_skew > 0 else None
        instances, dropped, described = copy_netlist(netlists[level], copy, level, fault_port, rename)
        if described:
            fault = described
        cells = sum(count for name, count in instances.items() if "_ASAP7_75t_" in name)
        report.append(f"netlist {level}: {netlists[level]}, {cells} cells, {dropped} fill and tap cells left out")
        for name, count in instances.items():
            used[name] = used.get(name, 0) + count
        copies.append(copy.resolve())
    if used.get("pms_core") != 1 or used.get("pms_bank") != 4:
        raise CheckError(f"the top instantiates pms_core {used.get('pms_core', 0)} and pms_bank "
                         f"{used.get('pms_bank', 0)} times, expected 1 and 4")

    # cell and SRAM models
    cells = cell_models(work, args.liberty.split(), kit_dir, used)
    srams = []
    for sram in SRAMS:
        shutil.copy2(need_file(Path(args.tb) / "models" / f"{sram}.sv", f"model of {sram}"), sources / f"{sram}.sv")
        model = (sources / f"{sram}.sv").resolve()
        lef = need_file(Path(args.lef_dir) / f"{sram}.lef", f"LEF of {sram}")
        if model_ports(model, sram) != lef_pins(lef, sram):
            raise CheckError(f"ports of {model} {model_ports(model, sram)} differ from {lef} {lef_pins(lef, sram)}")
        srams.append(model)
        report.append(f"model {sram}: {Path(args.tb) / 'models' / model.name}, ports as in {lef}")

    defined = defined_modules(cells + srams + copies)
    missing = sorted(name for name in used if name not in defined)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {', '.join(missing[:8])}")
    rtl_names = defined_modules(sorted(Path(args.rtl).glob("*.sv")))
    models = defined_modules(cells + srams)
    if rtl_names & models:
        raise CheckError(f"RTL modules among the cell models: {', '.join(sorted(rtl_names & models))}")

    if args.clock_skew > 0:
        wrapper = sources / "pms_top_skewed.sv"
        count = clock_skew_top(wrapper, copies[0], args.clock_skew)
        copies.append(wrapper.resolve())
        report.append(f"clocks: clk and pclk reach the netlist {args.clock_skew * 1000:.0f} ps after the testbench's "
                      f"edges ({count} ports)")
    files = [package] + cells + srams + copies + bench
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    total = sum(used.get(level, 1) * int(re.search(r", (\d+) cells", line).group(1))
                for level, line in zip(LEVELS, report))
    report.append(f"cells simulated: {total} (the top, the core and four banks)")
    if fault:
        report.append(f"fault: {fault}")
    return files, report


# runs

def limited():
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
    os.setsid()


def group_memory(group):
    """Resident memory of every process in a process group, in bytes."""
    total = 0
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            if int(fields[2]) == group:
                total += int(fields[21]) * os.sysconf("SC_PAGE_SIZE")
        except (OSError, IndexError, ValueError):
            continue
    return total


def timed(command, log, seconds, cwd=None):
    """Runs a command in its own process group under a time limit; returns its exit status (None on a
    time-out), wall time, and the peak of the group's summed resident memory, sampled every 2 s."""
    started = time.time()
    peak = 0
    with open(log, "w") as out:
        out.write(" ".join(str(word) for word in command) + "\n")
        out.flush()
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, preexec_fn=limited)
        status = None
        while True:
            pid, code, usage = os.wait4(process.pid, os.WNOHANG)
            if pid == process.pid:
                status = os.waitstatus_to_exitcode(code)
                peak = max(peak, usage.ru_maxrss * 1024)
                break
            if time.time() - started > seconds:
                os.killpg(process.pid, signal.SIGKILL)
                os.waitpid(process.pid, 0)
                break
            peak = max(peak, group_memory(process.pid))
            time.sleep(2)
        process.returncode = status
    return status, time.time() - started, peak


def build(args, work):
    """One flat build. With the kit's Verilog cell models a flat build had not finished elaborating after
    26 minutes, and a build with each partition as a block of its own ran the workload at a few hundred
    cycles a minute."""
    verilator = need_tool("verilator")
    object_dir = work / "obj"
    command = [verilator, "--binary", "--timing", "--top-module", "pms_tb", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-I" + str(work / "src"), "-j", "1", "--build-jobs", str(args.threads),
               "--output-split", "4000", "--output-split-cfuncs", "1000", "--output-groups", "0", "-CFLAGS", "-O1",
               "-Mdir", str(object_dir), "-f", str(work / "files.f")]
    status, seconds, peak = timed(command, work / "build.log", args.build_timeout)
    binary = object_dir / "Vpms_tb"
    if status is None:
        raise CheckError(f"the build ran past its limit of {args.build_timeout} s (log {work / 'build.log'})")
    if status != 0 or not binary.is_file():
        raise CheckError(f"the build failed with exit {status}: {log_errors(work / 'build.log')}")
    report = re.search(r"Walltime ([\d.]+) s \(elab=[\d.]+, cvt=[\d.]+, bld=([\d.]+)\)",
                       (work / "build.log").read_text(errors="replace"))
    return binary, seconds, peak, report


def log_errors(log):
    lines = Path(log).read_text(errors="replace").splitlines()
    errors = [line for line in lines if "%Error" in line or "error:" in line][:5] or lines[-5:]
    return f"(log {log})\n  " + "\n  ".join(line[:300] for line in errors)


def start_arguments(start):
    if start == "ones":
        return ["+verilator+rand+reset+1"]
    match = re.fullmatch(r"random:(\d+)", start)
    if match is None:
        raise CheckError(f"unknown start state {start}: give random:SEED or ones")
    return ["+verilator+rand+reset+2", f"+verilator+seed+{match.group(1)}"]


def judge(log_path, status, test, read_limit):
    """Reads one run's log; returns (problems, figures)."""
    lines = Path(log_path).read_text(errors="replace").splitlines()[1:]
    figures = {}
    problems = []
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)\s*$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        match = re.match(r"info: (\d+) symbols compared by crc, (\d+) complete, (\d+) cut", line)
        if match:
            figures["crc_symbols"], figures["complete_symbols"], figures["cut_symbols"] = map(int, match.groups())
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line or "BENCH FAIL" in line]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if status is None:
        problems.append("the run ran past its time limit")
    elif status != 0:
        problems.append(f"the simulation exited {status}")
    if errors:
        problems.append(f"{len(errors)} error lines, the first: {errors[0].strip()[:200]}")
        figures["error_lines"] = len(errors)
    if not verdicts:
        problems.append("the testbench gave no verdict")
    elif verdicts[-1].strip() != "BENCH PASS" or len(verdicts) != 1:
        problems.append(f"testbench verdict: {verdicts[-1].strip()[:200]}")
    if test == "workload":
        for name in ("read_cycles", "lanes", "symbol_cycles", "crc_symbols"):
            if name not in figures:
                problems.append(f"no {name} figure in the log")
        if "read_cycles" in figures and not 0 < figures["read_cycles"] <= read_limit:
            problems.append(f"read_cycles {figures['read_cycles']}, the limit is {read_limit}")
        if "lanes" in figures and figures["lanes"] not in (1, 2, 4):
            problems.append(f"lanes {figures['lanes']}, expected 1, 2 or 4")
        if "lanes" in figures and "symbol_cycles" in figures:
            phases = 4 // figures["lanes"] if figures["lanes"] in (1, 2, 4) else 0
            if figures["symbol_cycles"] * figures["lanes"] > SYMBOL_LANE_CYCLES_MAX:
                problems.append(f"symbol_cycles {figures['symbol_cycles']} with {figures['lanes']} lanes is over "
                                f"{SYMBOL_LANE_CYCLES_MAX} line-tone cycles")
            if figures["symbol_cycles"] != 4096 * phases - (phases - 1):
                problems.append(f"symbol_cycles {figures['symbol_cycles']}, a 4,096-tone symbol with "
                                f"{figures['lanes']} lanes takes {4096 * phases - (phases - 1)}")
        if figures.get("crc_symbols", 0) <= 0:
            problems.append("no symbol was compared at the precoder port")
    return problems, figures, errors


def simulation_rate(log_path, period):
    text = Path(log_path).read_text(errors="replace")
    match = re.search(r"\$finish at ([\d.]+)(ns|us|ms); walltime ([\d.]+) s; speed ([\d.]+) (\w+/s)", text)
    if match is None:
        return "no rate"
    simulated = float(match.group(1)) * {"ns": 1, "us": 1e3, "ms": 1e6}[match.group(2)]
    return (f"{match.group(1)} {match.group(2)} simulated ({simulated / period:,.0f} clk cycles) "
            f"at {match.group(4)} {match.group(5)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", required=True, help="folder with LEVEL/6_final.v")
    parser.add_argument("--liberty", required=True, help="the kit's Liberty files of every threshold")
    parser.add_argument("--kit", required=True, help="the platform's standard-cell Verilog models")
    parser.add_argument("--lef-dir", required=True, help="the platform's LEF folder, for the SRAM pins")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--tb", default="tb")
    parser.add_argument("--design", default="designs/pms_top.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tests", default="workload")
    parser.add_argument("--starts", default="random:1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=7200)
    parser.add_argument("--run-timeout", type=int, default=3600)
    parser.add_argument("--fault-output", help="make the buffer that drives this top output an inverter")
    parser.add_argument("--read-limit", type=int, default=READ_CYCLES_MAX, help="largest read latency allowed")
    parser.add_argument("--clock-skew", type=float, default=0.0, help="ns from the testbench's clock edges to "
                        "the netlist's, 0 for none")
    parser.add_argument("--reuse", metavar="DIR", help="run the build in DIR, made by an earlier run, again")
    parser.add_argument("--expect-failure", metavar="TEXT", help="pass only if every run fails and names TEXT")
    args = parser.parse_args()

    work = Path(args.work)
    result = work / "result.txt"
    lines = []

    def finish(verdict, detail):
        lines.append(f"acceptance: {verdict}{' ' + detail if detail else ''}")
        result.write_text("\n".join(lines) + "\n")
        print(lines[-1])
        return 0 if verdict == "PASS" else 1

    try:
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        period = json.loads(need_file(args.design, "design description").read_text())["clocks"][0]["period_ns"]
        if args.reuse:
            binary = need_file(Path(args.reuse) / "obj" / "Vpms_tb", "build of an earlier run")
            lines.append(f"build: {binary}, made by an earlier run")
            print(lines[-1])
        else:
            files, report = prepare(args, work)
            for line in report:
                lines.append(line)
                print(line)
            binary, seconds, peak, report = build(args, work)
            split = f" ({float(report.group(2)):.0f} s of it compiling)" if report else ""
            lines.append(f"build: {seconds:.0f} s{split}, {peak / 1e9:.1f} GB peak, {args.threads} compile jobs")
            print(lines[-1])
    except CheckError as error:
        return finish("FAIL", str(error))

    failed = []
    for test in args.tests.split():
        for start in args.starts.split():
            try:
                plusargs = [f"+test={test}"] + start_arguments(start) + [f"+period_ns={period}"]
            except CheckError as error:
                return finish("FAIL", str(error))
            log = work / f"run.{test}.{start.replace(':', '')}.log"
            status, seconds, peak = timed([str(binary)] + plusargs, log, args.run_timeout, cwd=Path.cwd())
            problems, figures, errors = judge(log, status, test, args.read_limit)
            shown = " ".join(f"{name}={value}" for name, value in figures.items())
            line = (f"run {test} from {start}: {'FAIL' if problems else 'PASS'} in {seconds:.0f} s, "
                    f"{peak / 1e9:.2f} GB peak, {simulation_rate(log, period)}; {shown}")
            if problems:
                line += "; " + "; ".join(problems)
                failed.append((test, start, problems + errors))
            lines.append(line)
            print(line)

    if args.expect_failure:
        runs = len(args.tests.split()) * len(args.starts.split())
        named = [run for run in failed if any(args.expect_failure in problem for problem in run[2])]
        if len(named) == runs:
            return finish("PASS", f"every run failed on the fault and names '{args.expect_failure}', as it must")
        return finish("FAIL", f"{len(named)} of {runs} runs failed naming '{args.expect_failure}'; the check "
                              "must fail every run on the fault")
    if failed:
        return finish("FAIL", f"{len(failed)} runs failed")
    return finish("PASS", "")


if __name__ == "__main__":
    sys.exit(main())
