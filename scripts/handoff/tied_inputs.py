"""Delay of one arc of a kit cell in ngspice, with the other inputs held at their sensitizing values or tied to the
switching input, from the kit's extracted cell netlist at the slow corner (0.63 V, 100 C)."""
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cell", required=True, help="for example AO32x1_ASAP7_75t_SL")
parser.add_argument("--netlist", required=True, help="the kit's extracted netlist of the cell's threshold voltage")
parser.add_argument("--models", required=True, help="the kit's ngspice model card of the corner")
parser.add_argument("--osdi", required=True, help="the compiled BSIM-CMG model")
parser.add_argument("--input", required=True, help="the switching input")
parser.add_argument("--output", required=True)
parser.add_argument("--high", default="", help="inputs held at VDD")
parser.add_argument("--tied", default="", help="inputs tied to the switching one")
parser.add_argument("--edge", choices=("rise", "fall"), required=True, help="edge of the input and the output")
parser.add_argument("--slew", type=float, required=True, help="input slew, 10 to 90%%, ps")
parser.add_argument("--load", type=float, required=True, help="fF")
parser.add_argument("--work", required=True, help="a folder outside the repository")
args = parser.parse_args()

VDD = 0.63

# the cell and its parasitic nets, with the device names that the OSDI model needs
text = open(args.netlist).read()
start = text.find(f"* Design:\t{args.cell}\n")
body = re.search(r"^\.subckt " + re.escape(args.cell) + r" (.*?)$(.*?)^\.ends", text[start:], re.M | re.S | re.I)
if start < 0 or not body:
    sys.exit(f"tied_inputs: FAIL no {args.cell} in {args.netlist}")
cell = text[start:start + body.end()]
cell = re.sub(r"^M(\d+) (.*?) W=\S+", r"NM\1 \2", cell, flags=re.M)
pins = body.group(1).split()

os.makedirs(args.work, exist_ok=True)
with open(os.path.join(args.work, "cell.sp"), "w") as stream:
    stream.write(cell + "\n")
with open(os.path.join(args.work, ".spiceinit"), "w") as stream:
    stream.write(f"osdi {args.osdi}\n")

high = set(args.high.split(",")) - {""}
tied = set(args.tied.split(",")) - {""}
nodes = []
for pin in pins:
    if pin == "VSS":
        nodes.append("0")
    elif pin == "VDD" or pin in high:
        nodes.append("vdd")
    elif pin == args.input or pin in tied:
        nodes.append("in")
    elif pin == args.output:
        nodes.append("out")
    else:
        nodes.append("0")

# a linear ramp of the given 10 to 90% slew
ramp = args.slew / 0.8
first, last = (VDD, 0.0) if args.edge == "fall" else (0.0, VDD)
deck = f""".title {args.cell} {args.input} {args.edge} tied to {args.tied or 'none'}
.include {args.models}
.include cell.sp
.temp 100
vdd vdd 0 {VDD}
vin in 0 pwl(0 {first} 200p {first} {200 + ramp}p {last})
xcell {' '.join(nodes)} {args.cell}
cl out 0 {args.load}f
.tran 0.05p 1000p
.meas tran tin when v(in)={VDD / 2} {args.edge}=1
.meas tran tout when v(out)={VDD / 2} {args.edge}=1
.meas tran tlow when v(out)={VDD * 0.1} {args.edge}=1
.meas tran thigh when v(out)={VDD * 0.9} {args.edge}=1
.end
"""
with open(os.path.join(args.work, "deck.sp"), "w") as stream:
    stream.write(deck)
run = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=args.work, capture_output=True, text=True)
found = dict(re.findall(r"^(tin|tout|tlow|thigh)\s*=\s*(\S+)", run.stdout, re.M))
if run.returncode != 0 or len(found) != 4:
    sys.exit(f"tied_inputs: FAIL ngspice exit {run.returncode}, measured {sorted(found)}")
delay = (float(found["tout"]) - float(found["tin"])) * 1e12
slew = abs(float(found["thigh"]) - float(found["tlow"])) * 1e12
print(f"{args.cell} {args.input} {args.edge}, tied {args.tied or 'none'}, high {args.high or 'none'}, "
      f"slew {args.slew} ps, load {args.load} fF: delay {delay:.2f} ps, output slew {slew:.2f} ps")
