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

The picture shows the routed top of commit 93acf05: the core in the west
column, the four banks stacked on the east, and the crossbar slices of banks
1 and 2 in the channel between them.

## Status

Closure round on the frozen RTL (commit 21aebdc, with one change to the
bank's request queue in commit 4396c64, see runs/018) and the locked outline
(die 483.84 x 774.144 um, 1.6:1). The partitions' layouts are those of
runs/021 and runs/022 (bank of commit be7746c, core of 0ef1e50); the top was
rebuilt at commit 93acf05 (runs/024). A clean checkout of commit ac8f1ac
rebuilt all three layouts exactly (same DEF checksums, in a rehearsal of
continuous integration). Since commit bf06d16 the flow drives the top's
`scan_en` pins for the partitions with `BUFx16f`, so the top that `make`
builds now differs from the one that the whole run judged; it has only had
a timing-only run (runs/024).

Signed off:

* `pms_bank`: SIGNOFF PASS, 28 checks (runs/021, commit 6f49ade), setup
  +9.5 ps and hold +11.3 ps at sign-off.
* `pms_core`: SIGNOFF PASS, 28 checks (runs/025, commit 518034f), setup
  +5.7 ps and hold +0.2 ps at sign-off, 38.4 mW; its figures are recorded in
  `runs/signoff.csv`.

`pms_top` is not signed off. Its whole run on the rebuilt layout (runs/025,
commit fe9da51) gave SIGNOFF FAIL with 27 checks passed: setup +6.5 ps and
hold +9.4 ps at sign-off, DRC, LVS, clocks and the levels check pass, and
the electrical limits (two pins of bank 3's scan wiring) and the static IR
drop (2.06% against 2%) fail.

Closed in this round: the core's recording run; the top's setup into the
core (the flow's extraction reads the top's clock nets lighter than
sign-off's, and the top's routed repair now aims at 25 ps, runs/024); the
top grid's V6 cuts (four a crossing); the testbench's inputs away from the
clock edge, after which the acceptance run on the final netlists of all
levels together shows the 8-cycle read and every tone vector in its cycle
(runs/023, and on the rebuilt top runs/025); and flat timing on the sign-off command's own parasitics
(`make flat-timing FLAT_PARASITICS=signoff`).

Open, each in `signoff/pending` or listed in the document named:

* `pms_top` electrical: bank 3's `scan_en` pin (332.3 ps against 242.9 ps)
  and one of its scan outputs (`output4960/A`, 329.7 ps against 320 ps) in
  the whole run. Bank 3's scan pins lie mid-way along its south edge with no
  free site within 100 to 180 um. The flow at commit bf06d16 drives the
  `scan_en` pins with `BUFx16f`, which clears that pin in a timing-only run,
  and there reads 346.9 ps on the `test_mode` tree and 331.9 ps on another of
  bank 3's scan outputs (runs/024). The cure is in the bank (scan pins off
  the middle of its south edge, or stronger scan output buffers) and needs
  the bank's layout and sign-off again.
* `pms_top` IR drop: 2.01% (VDD) and 2.06% (VSS) against 2% at bank 0's
  pins, from 2.31% and 2.36% before the fourth V6 cut at each crossing.
* Flat timing on sign-off's parasitics: hold -1.4 ps at FF in mode `func`
  on three endpoints from `cmd_valid` into the core (doc/integration.rst,
  Flat timing); every other figure is met.
* Hand-off read-back (`make handoff`): the core's SS and TT views read up to
  seven inputs' setup up to 6.29 ps better than the router's timing of its
  netlist, because the router's view writer leaves out the `FAx1` arc from
  CON to SN (doc/integration.rst, Hand-off views).
* The sign-off command's timer (OpenSTA) times an `AO32x1` whose inputs share
  a net as if one input switched. The kit's cell in SPICE moves those arcs by
  -16.8 to +17.9 ps when the inputs are tied. The router models this, and
  the flow meets every level in the router's timing. OpenSTA reads the core's inputs
  up to 21.3 ps more optimistically than the router. The router also reads
  the core's shift-mode hold at FF at -2.75 ps on two registers
  (`cfg_pilot_seq[142]` to `pilot_q` of line 2), where OpenSTA reads
  +10.0 ps (doc/integration.rst, The two timers).
* The testbench's `commands` run fails one sweep check in the four-state
  simulator with its own random draws, and with Verilator seeds 3 and 4
  (doc/verification.rst, Open failures).
* The testbench's six runs took 44 s in the top's bench check on a loaded
  machine, against 40 s.
* Release 1.0 has not been made: it needs `make signoff` from a clean
  checkout with every level passing.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, routed and extracted (flow) | 707.6 ps | met at every level: worst bank +4.2 ps, core +2.6 ps, top +22.7 ps (its repair aims at 25 ps); hold +12.1, +4.7, +2.6 ps | runs/018, runs/024 |
| Core clock, sign-off's own extraction | 707.6 ps | bank +9.5 ps setup, +11.3 ps hold; core +5.7 ps, +0.2 ps; top met at every corner in both modes (the partitions through their views) | runs/021, runs/025 |
| Flat timing across both levels, on sign-off's parasitics | no miss | mode `func`: setup +25.4 ps at SS, hold +9.0 ps at SS; hold -1.4 ps at FF on 3 endpoints (`cmd_valid` into the core's skid registers); mode `shift`: hold +14.9 ps at SS and +1.2 ps at FF | runs/025 |
| Crossbar read, any port to any bank | 8 cycles | 8, on RTL, on each level's final netlist in turn (sign-off gate-level runs) and on the final netlists of all levels together | runs/025, runs/023 |
| Tone vector alignment | one tone of all lines a cycle | every vector in its cycle, on RTL, on each level's final netlist in turn and on the final netlists of all levels together | runs/025, runs/023 |
| Symbol of 4,096 tones on 16 lines | 16,384/n cycles | 4,096 at n = 4 | testbench `workload` |
| Utilization, banks / core | 62% / 64% | placed 62.14% / 64.24% (within half a point); final 63.3% / 67.5% | `make check`, `make check-final` |
| Channels between partitions | 12 um | 10.8 um between banks, 11.664 um core to banks | doc/plan.rst |
| SLVT share | 28% of cells | final: bank 12.5%, core 11.0%, top 5.2% | `make check-final` |
| Clock arrival of the `pre_*` registers | 30 ps from the mean | 24.3 ps | `make check-final-pms_top` |
| Cells | about 270,000 | 243,447 placed, 298,033 final (208,913 synthesized) at 4 lanes | runs/024 |
| Router violations | none | bank 0, core 0, top 0 | runs/018, runs/024 |
| DRC and LVS (sign-off) | pass | bank pass, core pass; top pass (DRC on the deck's sampled windows, every item) | runs/021, runs/025 |
| Static IR drop | 1% in each partition, 2% at the top | bank pass, core pass; top fails, 2.01% (VDD) and 2.06% (VSS) at bank 0's pins | runs/021, runs/025 |
| Electrical limits (sign-off) | no pin over its limit | bank pass, core pass; top fails on two pins: bank 3's `scan_en` 332.3 ps against 242.9 ps, `output4960/A` 329.7 ps against 320 ps | runs/025 |
| Testbench run time | 40 s | 44 s in the top's bench check (all six runs) on a loaded machine | runs/025 |
| Sign-off | SIGNOFF PASS at every level | bank SIGNOFF PASS; core SIGNOFF PASS; top SIGNOFF FAIL, 27 checks pass (electrical and IR fail) | runs/021, runs/025 |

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
assembled subsystem across both levels (doc/integration.rst, Flat timing),
on the flow's parasitics or, with `FLAT_PARASITICS=signoff`, on those of
each level's last whole sign-off run.
`make model` runs the commit models (needs the Debian package rumur).
`make acceptance` runs the testbench's workload on the final netlists of all
levels together (doc/verification.rst, Acceptance on the routed netlist), and
`make handoff` writes and reads back the hand-off views (doc/integration.rst,
Hand-off views).

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), OpenROAD, OpenSTA, Yosys, Verilator,
Python 3, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.
