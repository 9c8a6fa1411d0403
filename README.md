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

Closure round on the frozen RTL (commit 21aebdc, with one change to the
bank's request queue in commit 4396c64, see runs/018) and the locked outline
(die 483.84 x 774.144 um, 1.6:1). Every level meets setup and hold at SS and
FF in the flow after the ECO stage, on the layouts of commit 0ef1e50 (the
bank's layout is that of be7746c, which later commits leave unchanged).

Signed off: `pms_bank`, SIGNOFF PASS with 28 checks (runs/021, run on
commit 6f49ade), setup slack +9.5 ps and hold +11.3 ps at sign-off.

`pms_core`: its whole run on the closure layouts (runs/022, run on commit
d0c8bba) passed 27 checks, with setup +5.7 ps and hold +0.2 ps at sign-off,
DRC, LVS, IR, the timing audit and the mutant bar (27 of 30). It failed only
because the pending list still held the row of its old slack miss (since
removed), and its record stays open until a run with `--record`; that run
was not started in this round, since a whole core run takes about 2 h 50 min.

`pms_top`: its whole run on the closure layouts (runs/022, commit d0c8bba)
gave SIGNOFF FAIL with 23 checks passed. DRC (no V6 marker left) and clocks
meet every item and failed only on the pending rows of their old misses,
which are now removed. IR drop fails at 2.31% against 2%; setup into the
core through the core's view and bank 3's `scan_en` pin slew stay open, and
the levels check waits for a passing run of the core.

Closed in this round: the partitions' minimum input delays and re-split
budgets, the bank's request enables, the bank's and the core's output
registers at their edges (runs/018); the core's outline at 64.2% placed
(runs/019); the top grid's V6 spacing, the precoder clock pins' slew and
shift-mode hold from the top's scan ports (runs/020, runs/022); flat timing in both modes at SS and FF (runs/022); the mutant survivors that could be shown (core 27 of 30, top 28
of 30); the reset tests of the specification; a strobe in the cycle in which
`rst_n` rises, which the interface now defines as ignored.

Open, each in `signoff/pending` with its figure: the core's recording run;
at the top, setup into the core through the core's view (-20.7 ps, where flat timing meets every
path), bank 3's `scan_en` pin slew (264.6 ps against 242.9 ps), static IR
drop (2.31% against 2%) and the levels check, which needs a
passing run of the core; the acceptance run on all final netlists together,
where every tone vector comes one cycle late because the testbench changes
its inputs at the clock edge (runs/017); the hand-off read-back (the core's
views up to 25.2 ps pessimistic, the top's view optimistic on `rst_n` and
`presetn`); and the testbench's run time on a loaded machine (up to 44.6 s
against 40 s).

The figures below come from the layouts of commit 0ef1e50 unless the run
named says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, routed and extracted (flow) | 707.6 ps | met at every level: worst bank +4.2 ps, core +2.6 ps, top +0.4 ps; hold +12.1, +4.7, +11.4 ps | runs/018, runs/020 |
| Core clock, sign-off's own extraction | 707.6 ps | bank +9.5 ps setup, +11.3 ps hold (PASS); core +5.7 ps, +0.2 ps; top -20.7 ps setup from `cmd_data` into the core through its view, hold met | runs/021, runs/022 |
| Flat timing across both levels | no miss | met in both modes: setup +1.2 ps at SS, hold +23.8 ps at SS and +10.0 ps at FF, in mode `func` and in mode `shift`; every path through a partition edge met | runs/022 |
| Crossbar read, any port to any bank | 8 cycles | 8, on RTL and on each level's final netlist in turn (sign-off gate-level runs); 8 on the final netlists of all levels together | runs/021, runs/017 |
| Tone vector alignment | one tone of all lines a cycle | checked on RTL and on each level's final netlist in turn; on all final netlists together every vector comes one cycle late, because the testbench changes its inputs at the clock edge | runs/021, runs/017 |
| Symbol of 4,096 tones on 16 lines | 16,384/n cycles | 4,096 at n = 4 | testbench `workload` |
| Utilization, banks / core | 62% / 64% | placed 62.14% / 64.24% (within half a point); final 63.3% / 67.5% | `make check`, `make check-final` |
| Channels between partitions | 12 um | 10.8 um between banks, 11.664 um core to banks | doc/plan.rst |
| SLVT share | 28% of cells | final: bank 12.5%, core 11.0%, top 2.75% | `make check-final` |
| Clock arrival of the `pre_*` registers | 30 ps from the mean | 24.0 ps | `make check-final-pms_top` |
| Cells | about 270,000 | 243,447 placed, 297,200 final (208,913 synthesized) at 4 lanes | runs/018 to runs/020 |
| Router violations | none | bank 0, core 0, top 0 | runs/018, runs/020 |
| DRC and LVS (sign-off) | pass | bank pass, core pass; top LVS pass, DRC pass (every item) | runs/021, runs/022 |
| Static IR drop | 1% in each partition, 2% at the top | bank pass, core pass; top fails, 2.31% (VDD) and 2.36% (VSS) | runs/021, runs/022 |
| Testbench run time | 40 s | 37.7 s (top), 44.6 s (core), 40.6 s (bank) on a loaded machine | doc/verification.rst |
| Sign-off | SIGNOFF PASS at every level | bank SIGNOFF PASS; core FAIL on a stale pending row only (27 checks pass); top SIGNOFF FAIL, 23 checks pass (IR fails) | runs/021, runs/022 |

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
`make acceptance` runs the testbench's workload on the final netlists of all
levels together (doc/verification.rst, Acceptance on the routed netlist), and
`make handoff` writes and reads back the hand-off views (doc/integration.rst,
Hand-off views).

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), OpenROAD, OpenSTA, Yosys, Verilator,
Python 3, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.
