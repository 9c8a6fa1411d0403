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

**Every level is signed off on the layouts that `make` builds (runs/030).**
These are the layouts of commit c966537 and every later commit, which holds
the core at the frozen outline's height of 282.96 um: final DEF checksums
bank `45bf9b37`, core `a5110925`, top `b86a37a9`. The RTL is that of
runs/029, with the four interface defects mended and a test for each. The
outline is the locked one (die 483.84 x 774.144 um, 1.6:1).

Sign-off of these layouts, on a clean checkout in `/work` with a copy of the
build folder that held them: `make signoff SIGNOFF_RECORD=1` on commit
3109fe0, then, after its core run failed on a stale pending row alone, the
core's and the top's whole runs and flat timing again on commit 91f5163,
whose only change is that row's removal (runs/030):

| Step | Result | Figures |
|---|---|---|
| `pms_bank`, whole sign-off run | SIGNOFF PASS, 28 checks | setup +16.0 ps, hold +13.5 ps, 178.2 mW; testbench 38.1 s |
| `pms_core`, whole sign-off run | SIGNOFF PASS, 28 checks | setup +12.8 ps, hold +2.8 ps, 38.7 mW, die 22,835 um2; testbench 33.7 s |
| `pms_top`, whole sign-off run | SIGNOFF PASS, 29 checks | setup +8.7 ps (`cmd_data[7]` into the core, SS), hold +10.4 ps (FF), 772.9 mW, IR drop 1.04%, DRC and LVS pass, levels pass on both partitions' runs; testbench 33.9 s |
| Final layout checks, floorplan, four-state reset, scan shift | pass | SLVT 5.8%, 12.6%, 2.6%; `pre_` registers within 9.4 ps of the mean |
| Acceptance on the assembled final netlists | pass | 8-cycle reads, aligned vectors, bearer at full rate, from random seed 1 and all ones (297,373 cells) |
| Flat timing on sign-off's parasitics | pass | func: setup +16.0 ps (SS), hold +16.0 ps (SS), +8.0 ps (FF); shift: hold +16.0 ps (SS), +8.3 ps (FF); no endpoint fails |
| Hand-off views (`make handoff`, `make handoff-fault`) | pass | every view of every level read back; final-report paths within 0.00 ps, views within -1.71 to +0.21 ps of the router's timing of the netlist |

Closed: every level says SIGNOFF PASS on one set of layouts, flat timing
across both levels passes in both modes on the three runs' parasitics, every
project check on the final layouts passes, and the hand-off views of every
level are built and read back. The four interface rules of runs/029 hold on
RTL at every lanes value and on the assembled final netlists.

**Release 1.0 is commit 32f3fd7** (doc/release.rst, runs/027), the last run
with the sign-off command's release bars. Its RTL has the four defects that
runs/029 mended. No release has been made of the current layouts:
`make signoff` ran with `SIGNOFF_RECORD=1`, which records their figures in
`runs/signoff.csv` for the next release to be compared against.

`signoff/pending` is empty. Open, each in the document named:

* The sign-off command's timer (OpenSTA) times an `AO32x1` whose inputs share
  a net as if one input switched. The kit's cell in SPICE moves those arcs by
  -16.8 to +17.9 ps when the inputs are tied. The router models this, and
  reads the core's netlist up to 19.5 ps more pessimistically than OpenSTA
  on input hold (doc/integration.rst, The two timers, and Hand-off views).
* The router's timing of the core on the parasitics of its timing views
  (OpenROAD's extraction) misses setup by 0.28 ps at one endpoint at SS;
  sign-off reads +12.8 ps (doc/integration.rst, Hand-off views).
* The router's extraction reads wires and clock nets lighter than sign-off's
  (runs/027 measures why: it leaves out via resistance and grounds most
  coupling). The bank's routed repair is followed by threshold swaps under a
  9% late derate, and the top's aims at 25 ps of setup (runs/024,
  runs/026).
* The core's hold margin at sign-off is +2.8 ps at FF.
* The testbench's `commands` run fails one sweep check in the four-state
  simulator with its own random draws, and with Verilator seeds 3 and 4
  (doc/verification.rst, Open failures).
* The testbench's six runs took 38.1 s in the bank's whole run and 33.7 s
  in the core's, against 40 s, on a shared machine (doc/verification.rst,
  Run times).
* The test of a `LAST_TONE` write against a command runs commands with one
  patch only: a command without patches gives the same L at either value, so
  its ordering cannot be seen at the pins (doc/verification.rst, Checks weaker
  than the specification).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, routed and extracted (flow) | 707.6 ps | setup met at every level: worst bank +3.0 ps, core +1.7 ps, top met (its repair aims at 25 ps); hold at FF +13.6 ps, +3.8 ps and +3.2 ps | runs/029 (commit c966537) |
| Core clock, sign-off's own extraction | 707.6 ps | whole runs: bank +16.0 ps setup, +13.5 ps hold; core +12.8 ps, +2.8 ps; top +8.7 ps, +10.4 ps at every corner in both modes, the partitions through their views | runs/030 |
| Flat timing across both levels, on sign-off's parasitics | no miss | mode `func`: setup +16.0 ps at SS, hold +16.0 ps at SS and +8.0 ps at FF; mode `shift`: hold +16.0 ps at SS and +8.3 ps at FF; no endpoint fails | runs/030 |
| Crossbar read, any port to any bank | 8 cycles | 8, on RTL, on each level's final netlist in turn (sign-off gate-level runs) and on the final netlists of all levels together | runs/030 |
| Tone vector alignment | one tone of all lines a cycle | every vector in its cycle, on RTL at 1, 2 and 4 lanes, on each level's final netlist in turn and on the final netlists of all levels together | runs/029, runs/030 |
| Symbol of 4,096 tones on 16 lines | 16,384/n cycles | 4,096 at n = 4 | testbench `workload` |
| Bearer link at one beat a cycle, every line active | `bearer_ready` never falls | never low in 2,561 cycles with every symbol cut and a page being built | testbench `workload` (runs/029) |
| Utilization, banks / core | 62% / 64% | placed 62.14% / 64.41% (within half a point); final 63.2% / 67.4% | `make check` (runs/029), `make check-final` (runs/030) |
| Channels between partitions | 12 um | 10.8 um between banks, 11.664 um core to banks | doc/plan.rst |
| SLVT share | 28% of cells | final: bank 5.8%, core 12.6%, top 2.6% | `make check-final` (runs/030) |
| Clock arrival of the `pre_*` registers | 30 ps from the mean | 9.4 ps (`make check-final-pms_top`); sign-off's port skew 18.6 to 23.7 ps against 35.4 ps | runs/030 |
| Cells | about 270,000 | 297,373 final at 4 lanes | runs/030 |
| Router violations | none | bank 0, core 0, top 0 in the ECO stage's check of the whole layout; 0 in each sign-off run's routing check | runs/030 |
| DRC and LVS (sign-off) | pass | bank, core and top pass; DRC on the deck's sampled windows (137 of 684, 47 of 232 and 765 of 3,822), with the markers of 12 rules that the kit's own cells break too not judged | runs/030 |
| Static IR drop | 1% in each partition, 2% at the top | bank pass, core pass, top 1.04% (7.3 mV) | runs/030 |
| Electrical limits (sign-off) | no pin over its limit | bank, core and top pass; the top's worst slew 204.1 ps at `u_bank3/scan_en` against 237.2 ps | runs/030 |
| Testbench run time | 40 s | bank 38.1 s, core 33.7 s and top 33.9 s in their whole runs, on a shared machine (doc/verification.rst, Run times) | runs/030 |
| Hand-off views, read back | every view of every level | pass: final-report paths within 0.00 ps, views within -1.71 to +0.21 ps of the router's timing of the netlist | runs/030 |
| Sign-off | SIGNOFF PASS at every level | bank SIGNOFF PASS (28 checks), core SIGNOFF PASS (28), top SIGNOFF PASS (29) | runs/030 |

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
