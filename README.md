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

The picture shows the routed top of commit c966537: the core in the west
column, the four banks stacked on the east, and the crossbar slices of banks
1 and 2 in the channel between them.

## Status

**Four interface defects are mended and the flow gate holds hold, the ECO
stage's routing and unrouted nets (runs/029).** The RTL changes a staged
command's build start (it waits three cycles, so that a `LAST_TONE` write
that the register file takes is seen by its L), `cmd_ready` (decided on the
beats taken at the port), the crossbar slice's arbitration (framing ports
before port 4) and the bank sequencer's stop at 1 and 2 lanes. Each defect
has a test in the testbench that failed on the RTL before the mend and
passes after it. The bank's netlist and layout are unchanged at 4 lanes;
the core and the top were laid out again from commit 16fc656 (final DEF
checksums: bank `45bf9b37`, core `adf5bbbc`, top `f79246fa`). The outline
is the locked one (die 483.84 x 774.144 um, 1.6:1).

Sign-off of the layouts of commit 16fc656, on a clean checkout of that
commit with the build folder of the flow run that made them:

| Step | Result | Figures |
|---|---|---|
| `pms_bank`, whole sign-off run | SIGNOFF PASS, 28 checks | setup +16.0 ps, hold +13.5 ps, 178.2 mW |
| `pms_core`, whole sign-off run | SIGNOFF FAIL: 27 pass, `goals` fails | die area 23,007 um2 against at most 23,000 (`signoff/pending`); setup +3.0 ps, hold +0.46 ps, 38.7 mW; DRC, LVS and IR pass |
| `pms_top`, whole sign-off run | not finished | stopped at the session's end with 26 checks reported, all passing or not applicable (slack, electrical, LVS and the timing audit among them); routing, power, IR, DRC, levels and goals had not reported, and levels would have failed on the core's verdict |
| `pms_top`, timing only (`--only slack,electrical`) | pass | setup +10.7 ps, hold +11.5 ps (the partitions through their views), no electrical item over its limit |
| Final layout checks, floorplan, four-state reset, scan shift | pass | SLVT 5.8%, 12.0%, 3.1%; `pre_` registers within 22.2 ps of the mean |
| Acceptance on the assembled final netlists | pass | 8-cycle reads, aligned vectors, bearer at full rate, from random seed 1 and all ones (297,107 cells) |
| Flat timing on sign-off's parasitics | pass | func: setup +14.2 ps (SS), hold +23.4 ps (SS), +9.6 ps (FF); shift: hold +23.4 ps (SS), +9.6 ps (FF); no endpoint fails |

These steps were run one by one (`make signoff-LEVEL`, `make check-final`,
`make flat-timing-signoff` and the others of `make signoff`), not as one run
of `make signoff`, so that the partitions' and the top's runs could go side
by side.

Closed: the four rules hold on RTL at every lanes value and on the assembled
final netlists, the bank is signed off, flat timing across both levels passes
in both modes, every project check on the final layouts passes, and the
core and the top meet timing and electrical limits at sign-off. Open: the
core misses its die area goal by 7 um2, because the floorplan sizes the core
from its synthesized area and the mends took one more row; the top's whole
run did not finish within the session; so neither is signed off on this RTL.

**Release 1.0 is commit 32f3fd7** (doc/release.rst, runs/027), the last run
with the sign-off command's release bars. Its RTL has the four defects
above. The run of runs/028 (commit 4d68cd3) signed off every level of that
RTL and passed flat timing.

Open, each in `signoff/pending` or in the document named:

* The core's die area (`signoff/pending`): 23,007 um2 against at most
  23,000 on the layout of 16fc656. The floorplan sizes the core from its
  synthesized area, and the mends' cells took one more row of 2.16 um.
  Commit c966537 holds the core at the frozen outline's 282.96 um: rebuilt
  from nothing, the core's die is 79.488 x 287.28 um (22,835 um2), it
  places at 64.41%, and every level passes the flow gate, the floorplan
  check, equivalence and early sign-off. These layouts (core `a5110925`,
  top `b86a37a9`, the bank unchanged), which `make` now builds, have had
  timing-only sign-off runs alone: the core's met setup by 12.8 ps and hold
  by 2.8 ps; the top's met setup by 8.7 ps and hold by 10.4 ps (runs/029).
* The top's whole sign-off run, and `make signoff` as one run on one commit,
  then a release with the command's release bars.
* Hand-off views (`make handoff`) have not been built on this round's
  layouts. On release 1.0's layouts the read-back failed only on the core's
  SS and TT views: they read up to seven inputs' setup up to 6.29 ps better
  than the router's timing of its netlist, because the router's view writer
  leaves out the `FAx1` arc from CON to SN (doc/integration.rst, Hand-off
  views).
* The sign-off command's timer (OpenSTA) times an `AO32x1` whose inputs share
  a net as if one input switched. The kit's cell in SPICE moves those arcs by
  -16.8 to +17.9 ps when the inputs are tied. The router models this.
  OpenSTA read the core's inputs of release 1.0 up to 21.3 ps more
  optimistically than the router (doc/integration.rst, The two timers).
* The router's extraction reads wires and clock nets lighter than sign-off's
  (runs/027 measures why: it leaves out via resistance and grounds most
  coupling). The bank's routed repair is followed by threshold swaps under a
  9% late derate, and the top's aims at 25 ps of setup (runs/024,
  runs/026).
* The core's hold margin at sign-off is thin: +0.46 ps at FF in its whole
  run (runs/029).
* The testbench's `commands` run fails one sweep check in the four-state
  simulator with its own random draws, and with Verilator seeds 3 and 4
  (doc/verification.rst, Open failures).
* The testbench's six runs took 39.7 s in the bank's whole run of runs/029
  and 38.0 s in the core's, against 40 s, on a shared machine, and would
  take about 43 s at 10 us a second (doc/verification.rst, Run times).
* The test of a `LAST_TONE` write against a command runs commands with one
  patch only: a command without patches gives the same L at either value, so
  its ordering cannot be seen at the pins (doc/verification.rst, Checks weaker
  than the specification).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, routed and extracted (flow) | 707.6 ps | setup met at every level: worst bank +3.0 ps, core +2.7 ps, top met (its repair aims at 25 ps); hold at FF +13.6 ps, +2.3 ps and +4.9 ps | runs/029 |
| Core clock, sign-off's own extraction | 707.6 ps | bank +16.0 ps setup, +13.5 ps hold; core +3.0 ps, +0.46 ps (whole runs); top +10.7 ps, +11.5 ps at every corner in both modes, the partitions through their views (timing-only run) | runs/029 |
| Flat timing across both levels, on sign-off's parasitics | no miss | mode `func`: setup +14.2 ps at SS, hold +23.4 ps at SS and +9.6 ps at FF; mode `shift`: hold +23.4 ps at SS and +9.6 ps at FF; no endpoint fails | runs/029 |
| Crossbar read, any port to any bank | 8 cycles | 8, on RTL, on each level's final netlist in turn (sign-off gate-level runs) and on the final netlists of all levels together | runs/029 |
| Tone vector alignment | one tone of all lines a cycle | every vector in its cycle, on RTL at 1, 2 and 4 lanes, on each level's final netlist in turn and on the final netlists of all levels together | runs/029 |
| Symbol of 4,096 tones on 16 lines | 16,384/n cycles | 4,096 at n = 4 | testbench `workload` |
| Bearer link at one beat a cycle, every line active | `bearer_ready` never falls | never low in 2,561 cycles with every symbol cut and a page being built | testbench `workload` (runs/029) |
| Utilization, banks / core | 62% / 64% | placed 62.14% / 64.24% (within half a point); final 63.2% / 67.4% | `make check`, `make check-final` (runs/029) |
| Channels between partitions | 12 um | 10.8 um between banks, 11.664 um core to banks | doc/plan.rst |
| SLVT share | 28% of cells | final: bank 5.8%, core 12.0%, top 3.1% | `make check-final` (runs/029) |
| Clock arrival of the `pre_*` registers | 30 ps from the mean | 22.2 ps | `make check-final-pms_top` (runs/029) |
| Cells | about 270,000 | 297,107 final at 4 lanes | runs/029 |
| Router violations | none | bank 0, core 0, top 0 in the ECO stage's check of the whole layout | runs/029 |
| DRC and LVS (sign-off) | pass | bank pass, core pass (DRC on the deck's sampled windows, every item); top not run to its end | runs/029 |
| Static IR drop | 1% in each partition, 2% at the top | bank pass, core pass; top not run to its end | runs/029 |
| Electrical limits (sign-off) | no pin over its limit | bank pass, core pass, top pass | runs/029 |
| Testbench run time | 40 s | bank 39.7 s and core 38.0 s in their whole runs of runs/029, on a shared machine (doc/verification.rst, Run times) | runs/029 |
| Sign-off | SIGNOFF PASS at every level | bank SIGNOFF PASS, 28 checks; core SIGNOFF FAIL on `goals` alone (die area, 27 checks pass); top's whole run not finished | runs/029 |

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
the testbench's cut symbols at 1, 2 and 4 lanes, and each level's furthest
stage against `signoff/pending`: routed, with no router violation in the ECO
stage's last check, and no negative setup slack or hold slack at either
corner that the list does not name.

`make` builds every level to GDS, the partitions' abstracts and timing views,
the pictures, and the floorplan and equivalence checks. `make signoff` builds,
then runs the sign-off command on the two partitions side by side beside the
project's own checks on the final layouts (`make check-final`, floorplan,
four-state reset, scan shift, acceptance), then on the top, then flat timing
on the three runs' parasitics; `SIGNOFF_RELEASE=1` applies the command's
release bars (doc/integration.rst, Project checks on the final layout).
`make flat-timing` times the assembled subsystem across both levels
(doc/integration.rst, Flat timing), on the flow's parasitics or, with
`FLAT_PARASITICS=signoff` or `openroad`, on sign-off's extraction, and fails
on any miss. The partitions' timing views are written from OpenROAD's
extraction of their final layouts, which equals sign-off's;
`VIEW_PARASITICS=router` writes them from the router's, as release 1.0 was
built (runs/027, runs/028). Release 1.0's note is doc/release.rst.
`make model` runs the commit models (needs the Debian package rumur).
`make bench-lanes` runs the testbench's `cut_symbols` run at 1, 2 and 4
mapper lanes in the simulator (doc/verification.rst, Runs at 1 and 2 lanes),
and `make ci` runs it too.
`make acceptance` runs the testbench's workload on the final netlists of all
levels together (doc/verification.rst, Acceptance on the routed netlist), and
`make handoff` writes and reads back the hand-off views (doc/integration.rst,
Hand-off views).

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), OpenROAD, OpenSTA, Yosys, Verilator,
Python 3, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.
