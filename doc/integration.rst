=================
Integration notes
=================

Mweelrea-PMS is one subsystem of the line-card chip, which carries three of
them, one per vectored group of 16 lines. This document gives what chip
integration needs to place, connect and time the subsystem. Port behaviour is
in Mweelrea-PMS interface and the port budgets in Mweelrea-PMS timing
budgets.

Outline and pins
================

The top level ``pms_top`` is a rectangle 1.6 times as tall as it is wide. Its
die is 483.84 x 774.144 um in the current placement (runs/006), and the
outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``bearer_*`` and ``cmd_*`` beside the framer core; ``clk`` and ``rst_n`` just north of the core
   * - East
     - ``pre_*``, each bank's 128 bits beside that bank
   * - North
     - ``apb_*``, ``pclk``, ``presetn``, ``sym_strobe``
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``

Pins lie on M4 on the west and east edges and on M5 on the north and south
edges.

Crossbar channel
================

The slices of banks 1 and 2 stand in the 11.66 um channel between the
core's east edge and the banks' west edges. Their buses cross the channel
instead of running along it, because both partitions place their crossbar
pins in bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order, from south to north
     - Position
   * - Core, east, slice 2
     - valids, write flags and credits of the five initiators, response
       valid and tag, address bits (five copies each), then for each data
       bit the five request copies and the response bit
     - from 8.64 um above the core's south edge, two M4 tracks a pin
   * - Core, east, slice 1
     - the same
     - ending 8.64 um below the core's north edge
   * - Bank, west
     - control and address pins, then for each data bit the request bit
       and the response bit
     - request data bit 0 at 58.1 um, 0.576 um a bit

In the top's floorplan each bank pin then lies within 6.5 um (bank 1) and
4.4 um (bank 2) of the core's pin for the same bit. The core's groups keep
clear of its corners, where the top's routes from the north and south edges
turn into the channel. The slices' cells are held
in the channel beside their half of the core through global placement only,
so that clock, repair and hold buffers can join them there. Slices 0 and 3
stand at the core's north and south ends and take their buses from the
core's north and south edges, whose pins the pin placer orders freely.

Layers and the vectoring bus
============================

Partitions route on M1 to M6. The top adds M7, on which every third track is
left free for the chip's vectoring bus between line groups: neither the
top's signal routing nor its power grid uses those tracks, and the floorplan
check confirms that no top-level shape lies on them. Nothing of the
subsystem is drawn above M7.

Power
=====

The partitions' grids run M1 and M2 rails and M5 and M6 straps, with M5
straps over each SRAM tied to its M4 supply pins and the partitions' supply
pins on M6. The top adds minimum-width VDD and VSS straps on neighbouring
free M7 tracks every 5.376 um, which the chip's M8 straps feed. Static IR
drop is shared out as 2% for the top grid and 1% inside each partition.
Drop has not been analysed yet.

Clocks and resets
=================

``clk`` runs at 1,413.12 MHz in mode ``func`` and 100 MHz in mode ``shift``.
``pclk`` runs at 100 MHz in both and is asynchronous to ``clk``. Both resets
are asynchronous at the pins and synchronized inside, with the minimum
lengths given in Mweelrea-PMS interface (Clocks and resets). Port budgets
count from the mean clock arrival at the subsystem's registers, so the chip
clock tree must balance the subsystem's ``clk`` pin against the registers
that drive and take the bearer, command and precoder ports.

Scan
====

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. The
subsystem has 136 chains (``scan_in[i]`` to ``scan_out[i]``): chains 20b to
20b + 19 run through bank b, 80 to 103 through the core, and 104 to 135
through the top, where chain 135 holds the ``pclk`` registers alone. Chains
hold at most 1,000 flip-flops. The scan flip-flops have an inverting output
only, so a chain with an odd number of flip-flops returns its pattern
inverted.

All scan pins, ``scan_en`` and ``test_mode`` lie on the south edge. The
partitions' chain pins stand where the pin placer puts them against the
partitions' own pins. The top's own chains are stitched after the first
global placement, so their ports, ``scan_en`` and ``test_mode`` are then
moved to the track nearest their first or last flip-flop within the two
spans of the south edge that bank 3 does not cover (the west column and the
east strip). A port under bank 3 would leave a wire of up to 375 um along the
die edge with no room for a repeater.

Hand-off views
==============

``make handoff`` writes the views that chip integration takes from each
level, ``pms_bank``, ``pms_core`` and the assembled subsystem ``pms_top``,
from that level's final layout, and then reads every view back. The views go
to ``build/handoff/LEVEL/`` (``HANDOFF_DIR``). They are built, not committed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The final layout as the GDS stage streams it. The top's GDS holds the
       core and the bank merged from their own GDS. The SRAM cells are
       empty, because the kit's SRAM views have no layout.
   * - ``LEVEL.lef``
     - Abstract: every pin with its layer, and every routing layer that the
       level uses obstructed over the whole outline, M1 to M6 at a partition
       and M1 to M7 at the top, where the reserved M7 tracks are left open
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing views of mode ``func``. Each is written in a session with that
       corner's libraries alone, from the level's SDC without its driving
       cells. The clock pins carry their insertion delay as minimum and
       maximum clock tree paths.
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - Final netlist without and with the supply pins ``VDD`` and ``VSS``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics of the final stage's extraction. The kit has one
       extraction corner, so the three files are the same extraction, named
       for the corner that they are timed with.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode as the timer reads them on the final layout
       and writes them out. Port delays count from a reference pin, the
       register nearest the mean clock arrival, so the file needs no script
       of the sign-off command. Driving cells name no library and serve at
       every corner.
   * - ``LEVEL_pins.csv``
     - Pin order: pin, direction, edge, layer, position along the edge (um
       from the west or south end) and clock
   * - ``LEVEL_budgets.csv``
     - Port budgets by mode: clock, the point that they count from, input and
       output delay minimum and maximum (ps), path exceptions on the port,
       and the budget of the level's sign-off configuration with whether the
       two agree
   * - ``manifest.txt``
     - Every file with its size, SHA-256 and the stage that made it, the
       commit, and the final layout and constraints that it was written from

The M7 tracks of the chip's vectoring bus lie every 0.192 um from
x = 0.144 um, 2,520 tracks over the top's width. The abstract leaves each one
open 0.096 um wide, room for a wire of minimum width with minimum spacing on
both sides, and obstructs the rest of M7, where the top's own routes and
supply straps run.

At the chip, each of the three instances is placed from ``pms_top.lef`` and
timed through the timing view of the corner, with the chip's drivers and
loads on its pins, since the views carry none. The clock tree of the chip
balances ``clk`` and ``pclk`` at the insertion delays that the views give.
Timing across the subsystem's edge at sign-off links ``pms_top.v`` with
``pms_core.v`` and ``pms_bank.v`` and reads each level's SPEF at its
instances, as under Flat timing. The SDC files time a level on its own, for
example to check a view against its netlist. Pin positions are measured from
the outline's lower left corner, unrotated.

Making the views
----------------

The first step copies each level's final database, parasitics, GDS, final
stage reports and stamp of inputs to ``build/handoff/inputs``, so that every
session reads one layout while the levels are rebuilt. The copy is refused
when its parasitics or GDS are older than its database, or when the level's
constraints differ from those that the final stage read. ``HANDOFF_SRC``
names the folder that the copy is taken from (``build`` by default).

The router then reads the copy in five sessions for each level: one with the
slow and fast corners, as the final stage reads them, for the abstract, the
netlists and the ``func`` SDC, one for the ``shift`` SDC, and one for each
corner's timing view. The top's sessions read the partitions' hand-off
timing views of the same corner. The partitions' constraints leave out their
driving cells when ``::sdc_for_views`` is set, and the top's do not, so the
timing view sessions read a copy of every level's SDC with each
``set_driving_cell`` line taken out.

Read-back
---------

Every view is read back by another tool than the one that wrote it, and
``make handoff`` fails when a read-back fails. The partitions are read back
side by side (``HANDOFF_JOBS``), then the top alone, whose sessions take up
to 6 GB each. The views are written in the same order. Reports go to ``build/handoff/LEVEL/readback/``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Check
     - Tool
     - Passes when
   * - ``lef-pins``, ``lef-obstructions``, ``lef-reserved``
     - OpenROAD
     - Every pin of the abstract has shapes on a layer, the obstructed
       layers are those listed above, and at the top every reserved M7 track
       is open and every other stretch of M7 obstructed
   * - ``netlist-ports``, ``netlist-link``
     - OpenROAD
     - ``LEVEL.v`` links with the cell, SRAM and partition abstracts and
       timing views, and its ports are the abstract's pins with the same
       directions
   * - ``netlist-supply``
     - OpenROAD
     - ``LEVEL_pg.v`` links, and every cell's supply pins are tied to the
       abstract's supply pins
   * - ``wrapper-link``
     - OpenROAD
     - One instance of the level links through its abstract and SS timing
       view, with every signal pin connected
   * - parasitics
     - OpenSTA
     - No loaded driver lacks parasitics in ``LEVEL_CORNER.spef``
   * - ``final-paths``
     - OpenSTA
     - Each path of the final stage's timing report, at SS and FF, times
       within 10 ps of the report on the hand-off netlist, SPEF and SDC
   * - ``liberty-CHECK-DIRECTION``
     - OpenSTA
     - At every data port, the worst setup and hold slack through the timing
       view lies between 15 ps below and 1 ps above that through the
       netlist with its parasitics
   * - ``insertion-CLOCK``
     - the timing view
     - Every clock pin has minimum and maximum clock tree paths
   * - GDS
     - KLayout
     - The file reads, with one top cell of the level's name over the die,
       layout in every cell but the SRAMs, and at the top each partition's
       cells equal to those of its own GDS

A timing view is compared with its netlist through the same constraints: the
view's own SDC, without the reference pins, which lie inside the level. A
view should be no more optimistic than the netlist at any port. The 1 ps
allows for the interpolation of its output delay tables, and 0.26 ps was the
most seen. A pessimistic view hides no failure but costs the level above
margin, and the 15 ps bound keeps that cost small beside the port budgets. It
was set after the first read-back of the bank, which read up to 11.1 ps, and
before the core was read back.

The paths of the final report are compared in another timer than the one
that wrote it, so they agree only to the differences of delay calculation
between the two. On the same netlist and parasitics these reached 8.1 ps on
an input hold path of the bank, through an ``AO32x1`` cell whose delay the
two timers put 6.8 ps apart, and 4.5 ps on another. The 10 ps was set after
the bank's read-back. The two timers also read an output's reference pin
at opposite ends of its arrival range: the router's timer counts the output
delay from the end that is pessimistic for the check, less the common path
pessimism, and OpenSTA from the other end. The comparison takes that
difference, measured at the reference pin and in the report, off the
OpenSTA slack. OpenSTA, and with it
the flat timing below, therefore reads such output paths more optimistically
than the flow, by the amounts under Results.

``make handoff-fault`` passes only when every one of these damaged views is
refused for its own reason: the top's abstract as the router writes it, with
M7 closed over the reserved tracks, and with one piece of its M7 obstruction
left out; the bank's abstract without the pin ``treq_valid``, its SS timing
view and its GDS cut off halfway, and its SS parasitics without every 50th
net.

Results
-------

The run below is ``make handoff`` at commit 0cce2db on copies of the final
layouts that commit 3945865 builds (runs/015), bank and core of 23:09 and
23:11 and the top of 23:57 on 2026-12-25, with the constraints that their
final stages read and the sign-off configurations of commit a679df5. The
netlist figures rest on the typical-only SRAM views and are estimates on
every SRAM path. Its manifests read 0cce2db+changes, because a comment of
the make include was edited during the run. It took 30 minutes, and no
session took more than 6 GB. Every abstract,
netlist and GDS was read back without a fault, and at the top every one of
the 2,520 reserved M7 tracks is open. Every loaded driver had parasitics.
``make handoff-fault`` passed on the same views in 1.5 minutes, each damaged
view refused for its own reason (902 loaded drivers without parasitics in the
cut SPEF, for example).

.. list-table:: Timing views against the netlist: worst port, view minus netlist (ps)
   :header-rows: 1

   * - Level
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``pms_bank``
     - SS / TT / FF
     - -6.8 / -6.2 / -5.0
     - -11.1 / -8.1 / -6.0
     - -1.2 / -0.9 / -0.7
     - -0.6 / -0.5 / -0.4
   * - ``pms_core``
     - SS / TT / FF
     - -20.2 / -12.9 / -9.2
     - -25.2 / -19.3 / -15.1
     - -1.0 / -0.7 / -0.7
     - -0.7 / -0.5 / -0.3
   * - ``pms_top``
     - SS / TT / FF
     - +577.9 / +435.6 / +353.5 (``rst_n``)
     - -0.7 / -0.6 / -0.3
     - -1.4 / -0.8 / -0.7
     - -0.6 / -0.4 / -0.4

No view was more than 0.26 ps optimistic at any data port but the top's
reset pins. The read-back fails on the first two of these counts, and all
three are open:

* The core's views are more pessimistic than 15 ps on input hold at every
  corner (107 ports at SS, worst ``xrsp_data[66]``) and on input setup at SS
  (3 ports, worst ``bearer_data[47]``). A probe in the router's timer, on the
  same netlist, parasitics and port constraints, read -173.33 ps of hold
  slack at ``xrsp_data[66]``, where the SS view reads -173.34 ps and OpenSTA
  -148.16 ps. The view therefore follows the timer that wrote it, and the
  difference lies between the two timers, which take different worst paths
  through ``AO32x1`` cells. Whether the router's timer or OpenSTA is right
  on those cells has not been settled. The top was built against these
  views, so if OpenSTA is right, the top's repair saw those core inputs as
  harder to meet than they are.
* The top's view is optimistic on ``rst_n`` by 577.9 ps at SS and on
  ``presetn`` by 86.5 ps. Both pins are bounded with ``set_max_delay
  -ignore_clock_latency``, and the view folds the clock insertion delay into
  their setup checks, where such a bound can't take it out again. These two
  pins must be timed with the subsystem's SDC and netlist, not through the
  view.
* The budget tables of the partitions find their SDC budgets apart from
  their sign-off configurations: the bank's SDC gives the crossbar request
  inputs 0 to 440 ps and the configuration 25 to 400 ps, and the core's SDC
  starts its input budgets at 0 ps where the configuration starts them at
  25 ps. Commit e951c42 changed these budgets after the layouts were built,
  and the views of layouts built with it have not been made.

The paths of the final reports agreed within 8.1 ps (bank, SS), 0.1 ps
(core) and 3.7 ps (top). Each reference pin correction was 33.8 ps on the
bank's outputs, 29.1 to 34.2 ps on the core's and 64.6 ps on the top's
``pre_data`` outputs at SS. The clock pins' insertion delays in the views lie
below the netlist's register arrivals by about the 5% late derate, which the
views leave out of their clock tree paths (bank at SS: 272.2 to 330.6 ps in
the view, 295.4 to 347.1 ps at the registers).

The same make rules, run at commit ecf4bee, with the output hold correction
of commit 8d81d7d, on the shared build folder as it stood at 05:52 on
2026-12-26, refused the bank's copy, because
``constraints/pms_bank_shift.sdc`` in the working tree differed from the
one that its final stage had read. The core's final layout of 05:16 was
handed off and read back. Its final paths agreed within 6.4 ps, after
reference pin corrections of 38.8 ps (SS) and 21.3 ps (FF) on output setup
and hold paths alike, and its views were up to 21.3 ps pessimistic on input
hold and 6.4 ps optimistic on input setup at SS (``xrsp_valid[0]``), so the
read-back failed again on the core.

Not covered: the timing views are of mode ``func`` alone, so scan shift at
chip level has no view. The three SPEF files of a level are one extraction,
because the kit has one extraction corner. The SRAM cells of every GDS are
empty. The views have not been read by the sign-off command.

Project checks on the final layout
==================================

The sign-off command judges each level on its own (``make signoff-LEVEL``).
The targets that it does not measure are checked on each level's final layout
by ``make check-final-LEVEL``, which writes ``reports/check_final.rpt`` in the
level's build folder. The check reads the DEF that the final stage writes
together with its database, because OpenROAD cannot read the router's
database, and the extracted SPEF of the same stage. Timing is read in mode
``func`` at SS with propagated clocks. A missing or stale input, an
unannotated net or a crash fails the check.

.. list-table::
   :header-rows: 1
   :widths: 18 34 28 20

   * - Check
     - Limit
     - Source
     - Verdict
   * - SLVT share
     - At most 28% of logic cells. Taps, fillers, decaps and tie cells are
       not counted.
     - The specification's targets
     - pass or fail
   * - Utilization
     - Cells, taps and SRAMs over the core area, fillers and decaps left out,
       against 62% (bank) or 64% (core). The top has no target.
     - The specification's targets, which size the floorplan and are held
       within half a point on the placed layout by the floorplan check
     - report; fails only more than 2 points below the target
   * - Clock arrival at the ``pre_*`` registers (top)
     - Every register that drives a ``pre_*`` output within 30 ps of the
       mean arrival of all ``clk`` registers
     - Design review, row P3
     - pass or fail
   * - Clock arrival at the port registers (every level)
     - None. The skew of each register loaded from a data input or driving a
       data output against the mean, and the mean insertion delay, are
       reported.
     - Mweelrea-PMS timing budgets (Leg model) leaves 30 ps for the sign-off
       command's own bar on port register skew, which that command checks.
     - report
   * - Clock-path slew
     - None. No constraint file sets ``set_max_transition -clock_path``. If
       one does, the slew at every clock tree pin is read at SS, TT and FF in
       both modes and held to the tightest such limit.
     - The level's SDC files
     - report, or pass or fail
       once a limit is set

Registers are the edge-triggered flip-flops of each clock, without SRAMs or
clock gates, and a register's arrival is taken midway between its early and
late arrival. Clock ports, scan ports and ``test_mode`` are not port paths
here, since only mode ``shift`` uses them. ``make check-final-fault`` runs the
check on the bank with limits that its final layout must break (1% SLVT, a
90% utilization target, the ``map_*`` registers held to 0 ps as the top holds
its ``pre_*`` registers, and a clock-path slew limit of 1 ps added to mode
``func``), and passes only when exactly those items fail.

The core's final layout stands at 68.2% against its placed 64.2%, from the
cells that the clock tree and the timing and hold repair add after placement.
The check of
design review row P3 failed on the top's first final layout, where every
``pre_*`` register was clocked more than 30 ps ahead of the mean ``clk``
arrival. The flow now balances those registers at global route, and the
check passes.

``make signoff`` builds every level, runs the sign-off command on the
partitions and then on the top, one run at a time, and then the final layout
checks, the floorplan check, the four-state reset check and the scan shift
simulation. Every step runs, and a table of steps and results ends the run.
It fails unless every level reports SIGNOFF PASS and every check passes. Runs
are recorded in ``runs/signoff.csv`` (``SIGNOFF_RECORD=1``) only when they are
clean enough to record.

The 8-cycle crossbar read and the alignment of the tone vectors are shown by
the system testbench in the sign-off command's gate-level simulation, which
repeats every testbench run on each level's synthesized and final netlists.

* Read latency. The ``workload`` run reads from every initiator port to
  every bank with nothing else on the crossbar, and the bring-up of every
  run makes one such read. The testbench fails any such read whose
  ``READ_LATENCY`` is not 8, and prints ``FIGURE read_cycles``, which the
  top's sign-off configuration holds to at most 8. The count is made by the
  initiator ports' own round-trip counters in the core and read back over
  APB. The testbench does not time the crossbar at its pins itself.
* Alignment. On every cycle the testbench requires ``pre_valid`` exactly
  when a tone is due, ``pre_tone`` equal to that tone, and the 32-bit words
  of all 16 lines, from all four banks, equal to the expected words of that
  tone in the same cycle. The expected words come from the reference model's
  cases (vectors or a per-line CRC of each symbol, in ``workload`` and
  ``pilots``) or from the testbench's own model (``commands`` and ``apb``).

Gate-level simulation has no delays, and each level's run holds only that
level's netlist. At the top the partitions run as RTL, and at a partition the
rest of the subsystem does, so no simulation yet holds the routed netlists of
all levels together.

Flat timing
===========

The subsystem is timed flat across both levels with extracted parasitics.
The top's final netlist is linked with the final netlists of the framer core
and the table bank, which take the place of their timing views, so that the
core, the four banks and the top are timed as one design of about 300,000
cells. Each partition's SPEF is read once for each of its instances, after
the top's, and the two parts of every net that crosses a partition edge are
joined into one network.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Input
     - Files
   * - Cell timing
     - The kit's RVT, LVT and SLVT Liberty of one corner, SS or FF
   * - SRAM timing
     - ``fakeram_256x128`` and ``fakeram_256x64``, typical views only
   * - Netlists
     - ``6_final.v`` of ``pms_top``, ``pms_core`` and ``pms_bank``
   * - Parasitics
     - ``6_final.spef`` of ``pms_top``, then that of ``pms_core`` for
       ``u_core`` and that of ``pms_bank`` for each of ``u_bank0`` to
       ``u_bank3``
   * - Constraints
     - ``pms_top_func.sdc`` or ``pms_top_shift.sdc``

The constraints are read as the flow reads them once the clock tree is
built: after the parasitics, with ``::clock_tree_built`` set and every clock
propagated, so that the port budgets count from the mean register clock
arrival of the flat design. The top's constraints see no SRAM, so the SRAMs
take the partitions' own cell derate of 10% each way.

Running
-------

``make flat-timing`` copies the six netlists and SPEF files to
``build/flat/inputs`` and times that copy, so that every session reads the
same layouts while the levels are rebuilt. It runs one session for each mode
and corner, because clock latencies mix when several corners are loaded:
``func`` and ``shift`` at SS for setup and hold, and at FF for hold. At most
three sessions run at once (``FLAT_JOBS``), and every session runs even when
another fails. ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` name the top's
netlist and SPEF. With ``FLAT_TOP_SPEF`` empty, the top's nets are timed
without wires, which serves only while the top has no final layout.

The sessions run in OpenSTA (``sta``). OpenROAD finds a partition instance
for ``read_spef -path`` only with its hierarchical link, and that link leaves
the nets of the partitions' output ports without their partition's part of
the network. ``FLAT_TIMER=openroad`` runs the same script in OpenROAD, where
the annotation check below stops it on those nets. On the inputs of the run
under Results it found 297 loaded drivers without parasitics in each bank
and 2,944 in the core, one for every output port bit, and 1,722 top drivers
whose networks missed their loads inside a partition.

A session stops with ``FAIL`` and a non-zero exit when any of the following
holds. Negative slack does not stop it, and its figures are printed and
tabled.

* An input is missing.
* A SPEF is older than its netlist, which the same final stage writes just
  before it.
* A listed instance does not exist, is of another module or is linked as a
  leaf cell (a timing view read in place of its netlist), or an instance of
  a partition module has no SPEF listed.
* A leaf cell with pins has no timing model.
* A SPEF names another design than the module of its instance.
* In the top or in any partition instance, more drivers than the limit have
  loads but no parasitics, or, once the top's SPEF is read, parasitics that
  reach only part of their loads.
* The parasitic annotation report has a line that is not understood.
* A report section is empty: no path in a path report, or no path through a
  partition edge.

The limit is 0 in every region (``FLAT_UNANNOTATED_LIMIT``). A routed and
extracted level leaves no loaded driver without parasitics, as the run below
shows. The only drivers without parasitics are outputs with no load, such as
unused full-adder carry outputs, which need no wire and are counted apart. A
SPEF that misses nets of its netlist, from an extraction older than an ECO,
or one read at the wrong instance, leaves from one net to every net of an
instance without its wire, and such a net is timed early.

``make flat-timing-fault`` runs mode ``func`` at SS on two bad inputs and
passes only when each stops the session for its own reason: a bank SPEF with
every 50th net left out, and the instance path ``u_bank4`` in place of
``u_bank3``.

Reports
-------

Each session writes to ``build/flat/MODE_CORNER/``, and ``make flat-timing``
collects one row of each in ``build/flat/summary.txt``, after the commit and
the dates of the copied inputs.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Report
     - Contents
   * - ``annotation.rpt``
     - For the top and each partition instance, loaded drivers without
       parasitics, drivers with parasitics to part of their loads, and
       drivers without loads
   * - ``setup_paths.rpt``, ``hold_paths.rpt``
     - The five worst paths of each path group
   * - ``setup_crossing.rpt``, ``hold_crossing.rpt``
     - Paths through a partition edge by the regions where they start and
       end, with their endpoints, failing endpoints, worst slack and the
       partition ports that the worst path passes; then the ten worst such
       paths of each path group in full
   * - ``session.log``
     - The timer's log, with the time of each step

A region is a partition instance, or the top with the subsystem's ports. A
path through a partition edge passes a port of ``u_core`` or of a bank, and
every endpoint is counted once, with its worst such path. A path that leaves
a partition and returns to it is counted under that partition at both ends.
The crossbar requests, for example, appear as ``u_core > top`` into the
top's slices and as ``top > u_bank2`` from the slices into a bank.

Results
-------

The run below timed the final layouts of commit 0ef1e50 (runs/022): the
bank's netlist and SPEF of 04:14, the core's of 05:16 and the top's of 05:32
on 2026-12-26, one session at a time. The figures rest on the typical-only
SRAM views and are estimates on every SRAM path.

.. list-table:: Flat timing, worst slack, total negative slack and failing endpoints (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Setup fails
     - Hold WNS
     - Hold TNS
     - Hold fails
     - Worst edge path, setup
     - Worst edge path, hold
   * - func
     - SS
     - 1.2
     - 0
     - 0
     - 23.8
     - 0
     - 0
     - 1.2 (``u_core > top``)
     - 41.4 (``top > u_core``)
   * - func
     - FF
     - not timed
     - not timed
     - not timed
     - 10.0
     - 0
     - 0
     - not timed
     - 18.8 (``top > u_core``)
   * - shift
     - SS
     - 4,624.8
     - 0
     - 0
     - 23.8
     - 0
     - 0
     - 4,624.8 (``u_bank0 > top``)
     - 45.4 (``u_core > top``)
   * - shift
     - FF
     - not timed
     - not timed
     - not timed
     - 10.0
     - 0
     - 0
     - not timed
     - 20.3 (``top > u_core``)

Nothing fails in either mode at either corner. The mean clock arrival at
the registers of each region (``clock_arrival.rpt``, mode ``func`` at SS) is
687.4 ps at the top, 675.9 ps in the core and 663.3 to 679.1 ps in the
banks, so the top's tree meets the partitions' clock pins with their inside
insertion delay. Every loaded driver in the top and in each partition
instance had parasitics.

On the layouts of commit 3945865 (runs/015), the same script found four
failing endpoints inside the banks, in the lane adder
(``g_lane[3].u_lane.s6_level_i[6]`` to ``s7_sum_i[14]``, -2.1 ps in each
bank), and in mode ``shift`` hold failed at SS and FF from the top's own
scan inputs (``scan_in[108]`` to ``scan_in[119]``) into the registers of
slices 2 and 3. The 45 ps margin that the flow now gives the scan inputs
fed from the scan ports (runs/020) closed them.
Their input delay counts from the mean ``clk`` arrival, which the flat
design takes over the partitions' registers too. That mean lay about
100 ps ahead of the clock at the slice registers (a bank register at
577.5 ps against 672.8 ps at ``u_slice3.treq_tag[2]``), while the top timed
alone, as the flow and the sign-off command time it, takes the mean of its
own registers only. Those layouts read -2.1 ps of setup in mode ``func`` at
SS on four lane adder endpoints in the banks, and hold misses of -27.2 ps
(SS) and -15.6 ps (FF) in mode ``shift``.

On the layouts of commit 0e1af24, before the flow repaired hold in mode
``shift``, the same script read -3.2 ps in mode ``func`` at SS (eight lane
adder endpoints in the banks) and -27.4 ps of hold at FF in mode ``shift``
on ``scan_in[104]`` to ``scan_in[109]``.

The first run of the script, on the top's first final layout (commit
6935ecd), read -78.3 ps in mode ``func`` at SS, on paths from the core's
request valids into slice 1 through two hold buffers of 84 ps each. Each
session took 10 to 18 minutes and about 8 GB. ``make flat-timing-fault``
passed (4.5 minutes): the bank SPEF without every 50th net left 929 loaded
drivers without parasitics in each bank, and ``u_bank4`` stopped the session
at the link.
