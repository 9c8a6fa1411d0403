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

The picture shows the routed top of commit cf37c15: the core in the west
column, the four banks stacked on the east, and the crossbar slices of banks
1 and 2 in the channel between them.

## Status

**Release 1.0 is commit 32f3fd7** (doc/release.rst, runs/027): one run of
`make signoff SIGNOFF_RELEASE=1` on a clean checkout of that commit, from
21:19 on 2026-12-26 to 01:39 on 2026-12-27. The RTL is frozen (commit 21aebdc, with one
change to the bank's request queue in commit 4396c64, runs/018) and the
outline is the locked one (die 483.84 x 774.144 um, 1.6:1). The layouts are
the bank of commit 69d8834, the core of 0ef1e50 and the top of cf37c15;
every rebuild since gives the same final DEF (bank `45bf9b37`, core
`5182aa9c`, top `5c40514a`). Commits after 32f3fd7 add documents, run
records and an optional view extraction (`VIEW_PARASITICS=openroad`, off by
default), and `make` still builds the released layouts.

The release run, step by step (`build/signoff/steps/summary.txt`):

| Step | Result | Figures |
|---|---|---|
| `pms_bank`, sign-off with release bars | SIGNOFF PASS, 29 checks | setup +16.0 ps, hold +13.5 ps, 178.0 mW |
| `pms_core`, sign-off with release bars | SIGNOFF PASS, 29 checks | setup +5.7 ps, hold +0.2 ps, 38.4 mW |
| `pms_top`, sign-off with release bars | SIGNOFF PASS, 30 checks | setup +7.6 ps, hold +8.4 ps (the partitions through their views), 772.3 mW, IR drop 1.04%, levels pass |
| Final layout checks, floorplan, four-state reset, scan shift | pass | |
| Acceptance on the assembled final netlists | pass | 8-cycle reads, aligned vectors, from random seed 1 and all ones |
| Flat timing on sign-off's parasitics | FAIL | func: setup +16.0 ps (SS), hold +1.8 ps (SS), -5.9 ps at FF on 63 endpoints; shift: hold +4.2 ps (SS), -2.5 ps at FF on 13 |

Closed: every level is signed off (SIGNOFF PASS) with the sign-off command's
release bars, and every project check on the final layouts passes. Open: flat
timing, so `make signoff` ends in FAIL on that one step, and the subsystem as
a whole is not closed.

Open, each in `signoff/pending` or in the document named:

* Flat timing on sign-off's parasitics: hold -5.9 ps at FF in mode `func` on
  63 endpoints and -2.5 ps in mode `shift` on 13, all of them the core's skid
  registers behind `cmd_valid` (doc/integration.rst, Flat timing). runs/027 finds the cause: the partitions' timing views are
  written from the router's extraction, which reads the core's clock
  insertion about 10 ps earlier than sign-off's, so the top was repaired
  against views 11 ps optimistic for hold on the core's inputs. OpenROAD's
  extraction reproduces sign-off's parasitics exactly; with views written
  from it (`VIEW_PARASITICS=openroad`), a trial top meets the top's own
  timing (setup +2.08 ps, hold +7.32 ps, estimated on sign-off's
  extraction) and flat timing in both modes (setup +11.4 ps, hold +9.5 ps at
  FF), with 6,708 hold cells at the top against 15,623. A timing-only run of
  the sign-off command on it passed slack (+1.7 ps setup, +7.45 ps hold) and
  failed electrical on one `test_mode` repeater (348.6 ps against 320 ps); it
  has had no whole run.
* Hand-off read-back (`make handoff`, run on the release's layouts): the
  core's SS and TT views read up to seven inputs' setup up to 6.29 ps better
  than the router's timing of its netlist, because the router's view writer
  leaves out the `FAx1` arc from CON to SN (doc/integration.rst, Hand-off
  views). The bank's and the top's views pass their read-back.
* The sign-off command's timer (OpenSTA) times an `AO32x1` whose inputs share
  a net as if one input switched. The kit's cell in SPICE moves those arcs by
  -16.8 to +17.9 ps when the inputs are tied. The router models this, and
  the flow meets every level in the router's timing. OpenSTA reads the core's
  inputs up to 21.3 ps more optimistically than the router. The router also
  reads the core's shift-mode hold at FF at -2.75 ps on two registers
  (`cfg_pilot_seq[142]` to `pilot_q` of line 2), where OpenSTA reads
  +10.0 ps (doc/integration.rst, The two timers).
* The router's extraction reads wires and clock nets lighter than sign-off's
  (runs/027 measures why: it leaves out via resistance and grounds most
  coupling): the bank's routed repair is followed by threshold swaps under a
  9% late derate, and the top's aims at 25 ps (runs/024, runs/026).
* The testbench's `commands` run fails one sweep check in the four-state
  simulator with its own random draws, and with Verilator seeds 3 and 4
  (doc/verification.rst, Open failures).
* The testbench's six runs took 41.2 s in the bank's release run, 39.2 s in
  the core's and 37.8 s in the top's, on a shared machine, against 40 s
  (doc/verification.rst, Run times).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, routed and extracted (flow) | 707.6 ps | met at every level: worst bank +3.0 ps, core +2.6 ps, top +18.9 ps (its repair aims at 25 ps); hold +13.6, +4.7, +8.8 ps | runs/026, runs/018 |
| Core clock, sign-off's own extraction | 707.6 ps | bank +16.0 ps setup, +13.5 ps hold; core +5.7 ps, +0.2 ps; top +7.6 ps setup, +8.4 ps hold at every corner in both modes (the partitions through their views) | runs/027 (release 1.0) |
| Flat timing across both levels, on sign-off's parasitics | no miss | mode `func`: setup +16.0 ps at SS, hold +1.8 ps at SS; hold -5.9 ps at FF on 63 endpoints (`cmd_valid` into the core's skid registers); mode `shift`: hold +4.2 ps at SS and -2.5 ps at FF on 13 | runs/027 (release 1.0) |
| Crossbar read, any port to any bank | 8 cycles | 8, on RTL, on each level's final netlist in turn (sign-off gate-level runs) and on the final netlists of all levels together | runs/027 (release 1.0), runs/023 |
| Tone vector alignment | one tone of all lines a cycle | every vector in its cycle, on RTL, on each level's final netlist in turn and on the final netlists of all levels together | runs/027 (release 1.0), runs/023 |
| Symbol of 4,096 tones on 16 lines | 16,384/n cycles | 4,096 at n = 4 | testbench `workload` |
| Utilization, banks / core | 62% / 64% | placed 62.14% / 64.24% (within half a point); final 63.2% / 67.5% | `make check`, `make check-final` (runs/026) |
| Channels between partitions | 12 um | 10.8 um between banks, 11.664 um core to banks | doc/plan.rst |
| SLVT share | 28% of cells | final: bank 5.8%, core 11.0%, top 2.8% | `make check-final` (runs/027, release 1.0) |
| Clock arrival of the `pre_*` registers | 30 ps from the mean | 23.1 ps | `make check-final-pms_top` (runs/027, release 1.0) |
| Cells | about 270,000 | 242,514 placed, 302,323 final (207,607 synthesized) at 4 lanes | runs/026 |
| Router violations | none | bank 0, core 0, top 0 | runs/026, runs/018 |
| DRC and LVS (sign-off) | pass | bank pass, core pass, top pass (DRC on the deck's sampled windows, every item) | runs/027 (release 1.0) |
| Static IR drop | 1% in each partition, 2% at the top | bank pass, core pass, top pass: 1.04% (VDD and VSS) at bank 0's pins | runs/027 (release 1.0) |
| Electrical limits (sign-off) | no pin over its limit | bank pass, core pass, top pass | runs/027 (release 1.0) |
| Testbench run time | 40 s | bank 41.2 s, core 39.2 s, top 37.8 s in the release's whole runs, on a shared machine (the bank's over by 1.2 s); bank 30.7 s and top 28.3 s in runs/026 (doc/verification.rst, Run times) | runs/027, runs/026 |
| Sign-off | SIGNOFF PASS at every level | bank SIGNOFF PASS, 29 checks; core SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks, each with the release bars | runs/027 (release 1.0) |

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
the pictures, and the floorplan and equivalence checks. `make signoff` builds,
then runs the sign-off command on the two partitions side by side beside the
project's own checks on the final layouts (`make check-final`, floorplan,
four-state reset, scan shift, acceptance), then on the top, then flat timing
on the three runs' parasitics; `SIGNOFF_RELEASE=1` applies the command's
release bars (doc/integration.rst, Project checks on the final layout).
`make flat-timing` times the assembled subsystem across both levels
(doc/integration.rst, Flat timing), on the flow's parasitics or, with
`FLAT_PARASITICS=signoff` or `openroad`, on sign-off's extraction, and fails
on any miss. `VIEW_PARASITICS=openroad` writes the partitions' timing views
from OpenROAD's extraction (runs/027; off by default). Release 1.0's note is
doc/release.rst.
`make model` runs the commit models (needs the Debian package rumur).
`make acceptance` runs the testbench's workload on the final netlists of all
levels together (doc/verification.rst, Acceptance on the routed netlist), and
`make handoff` writes and reads back the hand-off views (doc/integration.rst,
Hand-off views).

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), OpenROAD, OpenSTA, Yosys, Verilator,
Python 3, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.
