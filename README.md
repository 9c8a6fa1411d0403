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

![Placed top level](doc/images/pms_top_place.png)

## Status

Trial netlist stage. The specification, reference model, commit models, the
whole RTL at full size, the testbench, constraints and the flow exist at every
level. All five testbench runs pass on the RTL, and every level meets placed
timing within 5% of the period. Both partitions go on through clock tree,
routing, fill and extraction with no router violations, but miss timing on
their port paths; the top's global route overflows in the channel beside the
core. The bank's first whole sign-off run passes 19 checks, DRC and LVS
among them, and fails on slack, port skew, port buffers and slew, and
gate-level simulation from a random start (runs/009). Nothing is signed off.
Open items stand with their figures in `signoff/pending`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, placed (ideal clocks) | 707.6 ps | WNS bank -6.5 ps, core -1.2 ps, top 0.0 ps | runs/010 |
| Core clock, routed and extracted | 707.6 ps | WNS bank -60.2 ps, core -42.4 ps; top -58.2 ps after its clock tree, not routed | runs/010 |
| Crossbar read, any port to any bank | 8 cycles | 8 (testbench on RTL) | testbench `workload` |
| Tone vector alignment | one tone of all lines a cycle | checked on every vector (testbench on RTL) | every testbench run |
| Symbol of 4,096 tones on 16 lines | 16,384/n cycles | 4,096 at n = 4 | testbench `workload` |
| Utilization, banks / core | 62% / 64% | 62.1% / 64.0% placed | runs/005 |
| Channels between partitions | 12 um | 10.8 um between banks, 11.66 um core to banks | runs/001 |
| SLVT share | 28% of cells | placed: bank 5.5%, core 8.9%, top 5.0% | runs/005 |
| Cells | about 270,000 | 216,671 placed (188,817 synthesized) at 4 lanes | runs/010 |
| Router violations | none | bank 0, core 0; top not routed | runs/010 |
| DRC and LVS (sign-off) | pass | bank pass; core and top not run | runs/009 |
| Static IR drop | 1% in each partition, 2% at the top | bank passes; core and top not run | runs/009 |
| Flat sign-off | SIGNOFF PASS | not run | |

Each figure comes from the run record or testbench run named in the last
column, which gives its commit; runs/runs.csv lists every run. Four
lanes per bank is the largest accepted value of the sizing parameter, so
the subsystem stays below the planned 270,000 cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | system testbench and the simulation models of the SRAMs and clock gate |
| `model/` | reference model, case generator, and the Murphi models of the commit handshake |
| `tests/cases/` | generated testbench cases (see their README) |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, scan, placement and view scripts (OpenROAD commands) |
| `tools/` | everything that names the installed synthesis, place-and-route, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | plan (the specification), interface, timing budgets, design review, verification |
| `runs/` | run table and records |
| `scripts/` | the project's own checks |

## Building and testing

The test command, run by continuous integration on every landing, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench and
mutant checks at every level, the flow at full size through placement, early
sign-off on each placed layout, the floorplan and scan target check, and the
placed-slack check against `signoff/pending`. `make` alone builds every
level through placement and the pictures; `make model` runs the commit models
(needs the Debian package rumur).

Required tools: the sign-off command `signoff`, OpenROAD, Yosys, Verilator,
Python 3, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.
