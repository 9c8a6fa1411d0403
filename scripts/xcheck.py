#!/usr/bin/env python3
"""Four-state reset check of pms_top: file lists for the simulator, and the verdict from its log."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("pms_top", "pms_core", "pms_bank")
KIT_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
BENCH = Path("tests/xcheck/pms_xcheck_tb.sv")


class CheckError(Exception):
    pass


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no {what} {path}")
    return path.resolve()


def rtl_files(rtl_dir):
    package = need_file(rtl_dir / "pms_pkg.sv", "RTL package")
    others = sorted(path.resolve() for path in rtl_dir.glob("*.sv") if path.name != "pms_pkg.sv")
    if not others:
        raise CheckError(f"no RTL in {rtl_dir}")
    return [package] + others


def kit_cells(out, kit_dir, netlists):
    # the kit has RVT models only, so LVT and SLVT get renamed copies in the work folder
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", netlist.read_text()))
    files = []
    for short in sorted(used):
        for group in KIT_MODELS:
            matches = sorted(kit_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
            if len(matches) != 1:
                raise CheckError(f"no single kit model for {group} in {kit_dir}")
            source = matches[0]
            if short == "R":
                files.append(source)
                continue
            text = source.read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{short}", text)
            text = text.replace("altos_", f"altos_{short.lower()}_")
            copy = out / "cells" / source.name.replace("RVT", THRESHOLDS[short])
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text)
            files.append(copy.resolve())
    return files


def prepare(args):
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rtl_dir = Path(args.rtl)
    bench = need_file(BENCH, "testbench")
    models = sorted(Path("tb/models").glob("*.sv"))
    if not models:
        raise CheckError("no models in tb/models")

    if args.fault:
        if args.source != "rtl":
            raise CheckError("a fault patch applies to the RTL only")
        patch = need_file(args.fault, "fault patch")
        if shutil.which("patch") is None:
            raise CheckError("patch not found")
        shutil.copytree(rtl_dir, out / "rtl")
        result = subprocess.run(["patch", "-p1", "-d", str(out), "-i", str(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"fault patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        rtl_dir = out / "rtl"

    if args.source == "rtl":
        files = rtl_files(rtl_dir) + [model.resolve() for model in models]
    else:
        netlists = []
        for level in LEVELS:
            if args.source == "synth":
                netlists.append(need_file(Path(args.build) / level / "synth.v", "synthesized netlist"))
            else:
                netlists.append(need_file(Path(args.netlists) / f"{level}.v", "placed netlist"))
        kit_dir = Path(args.kit)
        if not kit_dir.is_dir():
            raise CheckError(f"no kit cell models in {kit_dir}")
        srams = [model.resolve() for model in models if model.name.startswith("fakeram")]
        files = [need_file(rtl_dir / "pms_pkg.sv", "RTL package")] + kit_cells(out, kit_dir, netlists) + srams

        # tap cells and the like have no pins and no model
        physical = set()
        for netlist in netlists:
            physical |= set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", netlist.read_text(), re.M))
        if physical:
            (out / "physical_cells.v").write_text("".join(f"module {name};\nendmodule\n" for name in sorted(physical)))
            files.append((out / "physical_cells.v").resolve())
        files += netlists
    files.append(bench)
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    print(f"xcheck {args.source}: {len(files)} files in {out / 'files.f'}")


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        raise CheckError(f"no simulation log {log}")
    lines = log.read_text(errors="replace").splitlines()
    bench_lines = [line for line in lines if line.startswith("xcheck:")]
    passed = any(line.startswith("xcheck: PASS") for line in bench_lines)
    fired = {}
    for line in lines:
        if re.search(r"assert", line, re.I) and not line.startswith("xcheck:"):
            match = re.search(r"(\S+\.s?v):(\d+)", line)
            where = f"{Path(match.group(1)).name}:{match.group(2)}" if match else line.strip()[:80]
            fired[where] = fired.get(where, 0) + 1

    problems = []
    unknown = {}
    others = []
    for line in bench_lines:
        match = re.match(r"xcheck: (\w+) is (\S+) at (\d+) ps", line)
        if match:
            unknown.setdefault(match.group(1), int(match.group(3)))
        elif not line.startswith(("xcheck: PASS", "xcheck: presetn", "xcheck: FAIL")):
            text = re.sub(r"\d+ ps", "", line[len("xcheck: "):])
            if text not in others:
                others.append(text)
    if unknown:
        problems.append("unknown after reset: " + ", ".join(f"{name} (from {time / 1000:.1f} ns)"
                                                           for name, time in unknown.items()))
    problems += others[:3]
    if len(others) > 3:
        problems.append(f"{len(others) - 3} more in {log}")
    if fired:
        listing = ", ".join(f"{where} ({count})" for where, count in sorted(fired.items()))
        problems.append(f"{len(fired)} assertions fired {sum(fired.values())} times: {listing}")
    if not bench_lines:
        problems.append(f"the simulation gave no result (exit {args.status}); last lines: " +
                        " | ".join(line.strip() for line in lines[-5:]))
    elif not passed and not problems:
        problems.append("the testbench ended without a verdict")
    if passed and args.status != 0 and not fired:
        problems.append(f"the simulator exited {args.status} after the testbench passed")

    if problems and passed:
        summary = next(line for line in bench_lines if line.startswith("xcheck: PASS"))[len("xcheck: PASS "):]
        result = f"xcheck {args.source}: FAIL " + "; ".join(problems) + f" (the testbench passed: {summary})"
    elif problems:
        result = f"xcheck {args.source}: FAIL " + "; ".join(problems)
    else:
        summary = next(line for line in bench_lines if line.startswith("xcheck: PASS"))[len("xcheck: PASS "):]
        result = f"xcheck {args.source}: PASS {summary}"
    Path(args.result).write_text(result + "\n")
    print(result)
    if args.expect_failure:
        if problems and args.expect_failure in result:
            print(f"xcheck fault: PASS the check failed on {args.expect_failure}, as it must")
            return 0
        print(f"xcheck fault: FAIL the check did not fail on {args.expect_failure}")
        return 1
    return 0 if not problems else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--source", choices=["rtl", "synth", "place"], default="rtl")
    parser.add_argument("--out")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlists", default="build/checks/netlist")
    parser.add_argument("--kit")
    parser.add_argument("--fault")
    parser.add_argument("--log")
    parser.add_argument("--status", type=int)
    parser.add_argument("--result")
    parser.add_argument("--expect-failure", metavar="WORD", help="pass only if the check fails and names WORD")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
            return 0
        if args.log is None or args.status is None or args.result is None:
            raise CheckError("judge needs --log, --status and --result")
        return judge(args)
    except CheckError as error:
        print(f"xcheck {args.source}: FAIL {error}")
        if args.result:
            Path(args.result).write_text(f"xcheck {args.source}: FAIL {error}\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
