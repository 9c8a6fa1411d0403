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

First full pass, with a second round of closure on the layouts. The RTL is
frozen at commit 21aebdc, with the outline in the plan (die 483.84 x
774.144 um). Every level goes through scan, clock tree, routing, an ECO
stage on the routed layout, fill, extraction and a merged GDS. Nothing is
signed off: every open item stands with its figure in `signoff/pending`.

Whole sign-off runs: the bank (runs/012) and the core (runs/013, with its
timing audit run again) on the layouts of commit 0e1af24, and the top on
the layouts of commit 3945865 (runs/016), where 24 checks pass, DRC fails on
V6 spacing in the top's grid, and slack, clocks and electrical stay open.
The partitions' layouts of 3945865 have had the timing groups of the
sign-off command (slack, electrical, clocks) and not a whole run, so the
top's levels check fails too.

Closed in this round: slew on the bank's scan enable tree and on the top's
scan wires, with the top's chain ports beside their flip-flops; the `pre_*`
registers' clock arrival (design review P3) and the top's port skew; the
bank's port buffers; the core's mutant bar (26 of 30); the crossings faults
of the top; and the timing audit at the core and the top.

Open: V6 spacing in the top's M6 to M7 via arrays (14,918 markers); whole
runs of the partitions on their current layouts; setup at SS in the bank (-26.6 ps),
the core (-1.3 ps) and the top (-13.4 ps on the command inputs into the
core); hold in mode `shift` on the top's scan inputs after routing
(-21.2 ps), which the flow repairs only up to global route; slew at bank 3's
`scan_en` pin (261.5 ps against 225.1 ps); clock pin slew at the `pre_*`
registers behind their new buffers (90.7 ps against 60 ps at TT); the
testbench's run time (over its 40 s budget on a loaded machine); and the
core's timing audit on its rebuilt layout. The figures below come from the layouts of commit 3945865
unless the run named says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, routed and extracted (flow) | 707.6 ps | WNS bank -33.9 ps, core -23.7 ps, top met | runs/015 |
| Core clock, sign-off's own extraction | 707.6 ps | bank -26.6 ps, core -1.3 ps, top -13.4 ps | runs/015, runs/016 |
| Flat timing across both levels, mode `func` | no miss | setup -2.1 ps (4 endpoints, lane adders in the banks); every path through a partition edge met (2.4 ps); hold met at SS and FF; in mode `shift` hold misses by 27.2 ps on 12 scan inputs of the top, against the subsystem-wide mean | doc/integration.rst, Flat timing |
| Crossbar read, any port to any bank | 8 cycles | 8, on RTL and on each level's final netlist in turn, the others as RTL (sign-off gate-level runs) | runs/012, runs/013, runs/016 |
| Tone vector alignment | one tone of all lines a cycle | checked on every vector, on RTL and on each level's final netlist in turn | runs/012, runs/013, runs/016 |
| Symbol of 4,096 tones on 16 lines | 16,384/n cycles | 4,096 at n = 4 | testbench `workload` |
| Utilization, banks / core | 62% / 64% | placed 62.1% / 65.0%; final 63.0% / 68.7% | `make check`, `make check-final` |
| Channels between partitions | 12 um | 10.8 um between banks, 11.664 um core to banks | doc/plan.rst |
| SLVT share | 28% of cells | final: bank 8.9%, core 7.1%, top 2.5% | `make check-final` |
| Clock arrival of the `pre_*` registers | 30 ps from the mean | 26.6 ps | `make check-final-pms_top`, runs/015 |
| Cells | about 270,000 | 242,286 placed, 296,395 final (207,819 synthesized) at 4 lanes | runs/015 |
| Router violations | none | bank 0, core 0, top 0 | runs/015 |
| DRC and LVS (sign-off) | pass | bank pass, core pass (layouts of 0e1af24); top LVS pass, DRC fails (V6 spacing, 14,918 markers) | runs/012, runs/013, runs/016 |
| Static IR drop | 1% in each partition, 2% at the top | bank pass, core pass (layouts of 0e1af24); top pass | runs/012, runs/013, runs/016 |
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
