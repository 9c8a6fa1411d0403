# Mweelrea-PMS

Mweelrea-PMS is a 16-line VDSL2 superframe framer and tone mapper with online
reconfiguration, for one vectored group of a line-card chip. Bytes for each
line arrive on a tagged 64-bit bearer link, are cut into data frames and
written into per-line frame buffers. At each symbol strobe the mapper lanes
trellis-code and map every tone of every line and deliver one 512-bit tone
vector a cycle to the precoder. A reconfiguration engine applies bitswap and
seamless rate adaptation commands and commits page and frame length on the
same symbol. It is built in ASAP7 at 1,413.12 MHz as a subsystem top
(`pms_top`), a framer core partition (`pms_core`) and four instances of a
table bank partition (`pms_bank`), with 98 SRAMs.

![Routed top level](doc/images/pms_top_routed.png)

The picture shows the routed top: the core in the west column, the four
banks stacked on the east, and the crossbar slices of banks 1 and 2 in the
channel between them.

## Status

First full pass. The RTL is frozen at commit 21aebdc, with the outline in
the plan (die 483.84 x 774.144 um). Every level goes through scan, clock
tree, routing, an ECO stage on the routed layout, fill, extraction and a
merged GDS. The bank and the core have had whole sign-off runs; the top's
whole run had reported 16 of its checks when the session closed, and its
timing audit, DRC, LVS and IR drop had not ended. Nothing is signed off:
every open item stands with its figure in `signoff/pending`.

Closed in this pass: the top routes, with the slices of banks 1 and 2 in
the channel and bit-ordered crossbar pins on both sides; the crossbar's port
registers are clocked from the tree, so the bank's port skew passes;
gate-level simulation passes at every level from a random start; the top
meets its mutant bar; and flat timing across both levels meets on every
path through a partition edge in mode `func`.

Open: setup at SS by 7 to 30 ps at each level; the top's `pre_*` registers
clocked 71 ps ahead of the mean register arrival (design review P3, the
top's port skew); slew on the bank's `scan_en` tree and on the partitions'
scan outputs across the top; seven bank ports whose buffers timing repair
removed; hold in mode `shift` on six scan inputs; the core's timing audit,
which ran past its time-out; the core's mutant bar (25 of 30 against 26);
and the testbench's run time (44 s against 40 s). The figures below come
from the layouts of commit 0e1af24.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, routed and extracted (flow) | 707.6 ps | WNS bank -26.0 ps, core -30.6 ps, top -15.1 ps | runs/011 |
| Core clock, sign-off's own extraction | 707.6 ps | bank -23.0 ps, core -7.0 ps, top -30.1 ps | runs/012 to runs/014 |
| Flat timing across both levels, mode `func` | no miss | setup -3.2 ps (8 endpoints, lane adders in the banks), none through a partition edge; hold met at SS and FF | doc/integration.rst, Flat timing |
| Crossbar read, any port to any bank | 8 cycles | 8, on RTL and on each level's final netlist in turn, the others as RTL (sign-off gate-level runs) | runs/012 to runs/014 |
| Tone vector alignment | one tone of all lines a cycle | checked on every vector, on RTL and on each level's final netlist in turn | runs/012 to runs/014 |
| Symbol of 4,096 tones on 16 lines | 16,384/n cycles | 4,096 at n = 4 | testbench `workload` |
| Utilization, banks / core | 62% / 64% | placed 62.1% / 64.2%; final 63.2% / 68.5% | `make check`, `make check-final` |
| Channels between partitions | 12 um | 10.8 um between banks, 11.664 um core to banks | doc/plan.rst |
| SLVT share | 28% of cells | final: bank 8.7%, core 8.1%, top 3.3% | `make check-final` |
| Clock arrival of the `pre_*` registers | 30 ps from the mean | 72 ps (sign-off port skew 70.8 ps against 35.4 ps) | `make check-final-pms_top`, runs/014 |
| Cells | about 270,000 | 241,852 placed, 305,620 final (207,411 synthesized) at 4 lanes | runs/011 |
| Router violations | none | bank 0, core 0, top 0 | runs/011 |
| DRC and LVS (sign-off) | pass | bank pass, core pass; top not reported, its run had not ended | runs/012 to runs/014 |
| Static IR drop | 1% in each partition, 2% at the top | bank pass, core pass; top not reported, its run had not ended | runs/012 to runs/014 |
| Flat sign-off | SIGNOFF PASS | not reached | |

Each figure comes from the run record or check named in the last column,
which gives its commit; runs/runs.csv lists every run. Four lanes per bank
is the largest accepted value of the sizing parameter. The SRAM views have a
typical corner only, so every figure on an SRAM path is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | system testbench and the simulation models of the SRAMs and clock gate |
| `model/` | reference model, case generator, and the Murphi models of the commit handshake |
| `tests/cases/` | generated testbench cases (see their README) |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, fill and view scripts (OpenROAD commands) |
| `tools/` | everything that names the installed synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | plan (the specification), interface, timing budgets, integration notes, design review, verification |
| `runs/` | run table and records |
| `scripts/` | the project's own checks: floorplan, final layout, flat timing, four-state reset, scan flush |

## Building and testing

The test command, run by continuous integration on every landing, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench,
coverage and mutant checks at every level, the flow at full size through
detailed routing, the ECO stage and fill at every level, equivalence of each
final netlist, early sign-off on each placed layout, the floorplan and scan
target check, the four-state reset check, the scan flush through every chain
and each level's furthest stage against `signoff/pending`.

`make` builds every level to GDS, the partitions' abstracts and timing views,
the pictures, and the floorplan and equivalence checks. `make signoff` runs
the sign-off command on each level, partitions first, one run at a time, and
then the project's own checks on the final layouts (`make check-final`),
which cover what the command does not measure. `make flat-timing` times the
assembled subsystem across both levels (doc/integration.rst, Flat timing).
`make model` runs the commit models (needs the Debian package rumur).

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), OpenROAD, OpenSTA, Yosys, Verilator,
Python 3, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.
