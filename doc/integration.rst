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
free M7 tracks every 5.376 um, which the chip's M8 straps feed, and one
more pair over the middle of the bank column (VSS at 287.824 um, VDD at
287.888 um). The top's M7 straps meet the partitions' M6 straps through four
V6 cuts at each crossing (78 nm pitch). Static IR drop is shared out as 2%
for the top grid and 1% inside each partition. The sign-off command feeds
the top over its M7 straps and counts each partition's power into each of
its M6 supply pins at the middle of the pin, so the drop that it reports at
a partition is that of the top's straps and cuts into that point; the middle
pair gives each bank strap a crossing within 0.11 um of it, and the drop fell
from 2.06% to 1.04% at bank 0's pins on the signed-off top (runs/024,
runs/026). The
chip's straps must land on the M7 pairs; every third M7 track stays free for
the vectoring bus.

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
die edge with no room for a repeater. For the same reason, the top's ECO
stage gives any wire of the ``scan_en`` and ``test_mode`` trees whose loads
lie over 200 um from its driver a chain of repeaters on rows: the
``test_mode`` tree reaches the banks' pins on the east strip up the west
column and through the channel between banks 3 and 2, where it crossed
under bank 3 before (runs/028).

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
   * - ``LEVEL_shift_SS.lib``, ``LEVEL_shift_TT.lib``,
       ``LEVEL_shift_FF.lib``
     - Timing views of mode ``shift``, written in the same way from the
       level's ``shift`` SDC. The top's are written over the partitions'
       ``shift`` views.
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - Final netlist without and with the supply pins ``VDD`` and ``VSS``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics that the level's timing views are written from. At a
       partition these are the parasitics of the flow's own timing views
       (``VIEW_PARASITICS``: OpenROAD's extraction of the final DEF by
       default, the same as sign-off's), which the top is built and timed
       against. At the top they are the final stage's extraction. The kit
       has one extraction corner, so the three files are the same
       extraction, named for the corner that they are timed with.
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
timed through the timing view of the corner and mode, with the chip's
drivers and loads on its pins, since the views carry none. The clock tree of
the chip balances ``clk`` and ``pclk`` at the insertion delays that the
views give. Timing across the subsystem's edge at sign-off links
``pms_top.v`` with ``pms_core.v`` and ``pms_bank.v`` and reads each level's
SPEF at its instances, as under Flat timing. The SDC files time a level on
its own, for example to check a view against its netlist. Pin positions are
measured from the outline's lower left corner, unrotated.

The top's views carry no check on ``rst_n`` and ``presetn``. The subsystem's
SDC bounds each of them from the pin to the first stage of its synchronizer
with ``set_max_delay -ignore_clock_latency`` (707.6 ps for ``rst_n`` and 10
ns for ``presetn`` in mode ``func``, 10 ns for both in mode ``shift``). A
check in a timing view is made against the clock pin, so it takes the clock
insertion delay into such a bound, and a view written with these bounds was
577.9 ps optimistic on ``rst_n`` at SS. Chip integration must time these two
pins with ``pms_top_func.sdc`` and ``pms_top_shift.sdc`` on ``pms_top.v``
with its parasitics, and the read-back reports the slack that they have
there.

Making the views
----------------

The first step copies each level's final database, DEF, parasitics, GDS,
final stage reports and the stamps of inputs of the final and GDS stages to
``build/handoff/inputs``, so that every session reads one layout while the
levels are rebuilt. The copy is refused when its parasitics are older than
its database, or when the level's constraints differ from those that the
final stage read. A partition's copy also takes the view parasitics with
their stage's stamp of inputs, and is refused when that stamp lists another
DEF than the one copied. A GDS older than the database is taken only when the GDS
stage's stamp lists the DEF that the final stage wrote with the database,
because that stage runs again only when the DEF changes. ``HANDOFF_SRC``
names the folder that the copy is taken from (``build`` by default).

The router then reads the copy in eight sessions for each level: one with
the slow and fast corners, as the final stage reads them, for the abstract,
the netlists and the ``func`` SDC, one for the ``shift`` SDC, and one for
the timing view of each mode and corner. The top's sessions read the
partitions' hand-off timing views of the same mode and corner. The
partitions' constraints leave out their driving cells when
``::sdc_for_views`` is set, and the top's do not, so the timing view
sessions read a copy of every level's SDC with each ``set_driving_cell``
line taken out. The copy also loses every ``set_max_delay
-ignore_clock_latency`` from a port, together with the port's hold cut, and
the ports so left out are listed beside the view's SDC in
``LEVEL/work``. ``HANDOFF_THREADS`` sets the router's threads (4).

Read-back
---------

Every view is read back by another tool than the one that wrote it, and
``make handoff`` fails when a read-back fails. A timing view is judged
against the level's own timing, that is, the router's timing of the netlist
and parasitics that the view was written from. OpenSTA times the same
netlist and parasitics as well, and its figures are reported against bounds
of their own. A figure of OpenSTA outside its bound is listed as open in the
report and in the summary, and does not fail the read-back. The partitions
are read back side by side (``HANDOFF_JOBS``), then the top
(``HANDOFF_TOP_JOBS``, 1 by default). The views are written in the same
order. Reports go to ``build/handoff/LEVEL/readback/``, one for the links
and one for each mode and corner.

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
     - OpenSTA, the router
     - No loaded driver lacks parasitics in ``LEVEL_CORNER.spef``
   * - ``final-paths``
     - the router
     - Each path of the final stage's timing report, at SS and FF, times
       within 1 ps of the report on the hand-off database and SDC with the
       final stage's parasitics. At a partition, whose hand-off parasitics
       are others, the paths are timed in sessions of their own.
   * - ``liberty-CHECK-DIRECTION``
     - OpenSTA, the router
     - At every data port, the worst setup and hold slack through the timing
       view in OpenSTA lies between 2 ps below and 1 ps above the router's
       through the netlist with its parasitics, in both modes
   * - ``left-out``
     - OpenSTA, the router
     - The view has no check at a port whose bound it leaves out. The
       router's slack at the port on the netlist with the level's SDC is
       reported.
   * - ``insertion-CLOCK``
     - the timing view
     - Every clock pin has minimum and maximum clock tree paths
   * - GDS
     - KLayout
     - The file reads, with one top cell of the level's name over the die,
       layout in every cell but the SRAMs, and at the top each partition's
       cells equal to those of its own GDS
   * - ``sta-final-paths`` (reported)
     - OpenSTA
     - As ``final-paths``, within 10 ps
   * - ``sta-liberty-CHECK-DIRECTION`` (reported)
     - OpenSTA
     - As ``liberty-CHECK-DIRECTION`` against OpenSTA's timing of the
       netlist, between 15 ps below and 1 ps above

A timing view is compared with its netlist through the same constraints: the
view's own SDC, without the reference pins, which lie inside the level. The
router times both the final report and the view, so the two checks that it
judges differ only by what the view itself loses. The router timed every
path of the final reports of the layouts under Results to within 0.00 ps,
and the 1 ps of ``final-paths`` leaves room for the report's rounding and
little else. A view interpolates its output delay tables at the load of the
port, which makes it slightly pessimistic on outputs. On the layouts under
Results this reached 1.71 ps (the top's outputs in mode ``shift`` at SS),
and no view was more than 0.21 ps optimistic at any port. The bound of 2 ps below the netlist holds that
error with margin, and the 1 ps above it still shows a view that loses a
path.

The bounds of OpenSTA's figures are those that the read-back had before it
took the router's timing, set after the first read-back of the bank, which
read up to 11.1 ps. The two timers also read an output's reference pin at
opposite ends of its arrival range: the router's timer counts the output
delay from the end that is pessimistic for the check, less the common path
pessimism, and OpenSTA from the other end. The comparison takes that
difference, measured at the reference pin and in the report, off the OpenSTA
slack.

The two timers
--------------

On the core the timing views were up to 21.3 ps more pessimistic than
OpenSTA's timing of the netlist, while the router's timing of the netlist
matched the views. The paths of the two timers were read side by side at the
worst ports of a read-back of the core's layout of 05:16 on 2026-12-26, and
the router's arcs were taken apart with ``report_dcalc``. Both timers read
the same Liberty table values, within 0.03 ps of a bilinear interpolation by
hand at the reported slew and load. The router then adds a term for inputs
that switch together: where two inputs of a gate carry one net, it times the
arc as if both inputs switch at once. Every ``AO32x1`` cell on these paths
has two inputs of its AND term on one net (``A1`` and ``A3`` of
``_082234_``, for example). OpenSTA takes the table of each arc alone, whose
side condition (the other AND inputs held high) can't occur on such a cell.
A router session with the term turned off timed every port of the core
within 0.3 ps of OpenSTA, so the term is the whole difference.

The kit's extracted netlist of the cell was simulated in ngspice at the slow
corner (0.63 V, 100 C) with a linear input ramp (``make
handoff-tied-inputs``), once with the other AND inputs high and once with
the second input tied to the first.

.. list-table:: ``AO32x1_ASAP7_75t_SL``, arc from ``A1`` to ``Y``, before derating (ps)
   :header-rows: 1

   * - Arc (slew, load)
     - Table
     - Router
     - SPICE, one input
     - SPICE, tied
   * - ``A1`` falling, tied to ``A3`` (114.4 ps, 1.03 fF)
     - 35.81
     - 22.44
     - 36.68
     - 19.86
   * - ``A1`` falling, tied to ``A2`` (15.35 ps, 0.54 fF)
     - 20.66
     - 13.52
     - 20.94
     - 16.24
   * - ``A1`` rising, tied to ``A2`` (178.05 ps, 0.546 fF)
     - 33.88
     - 48.97
     - 37.21
     - 55.15

SPICE with one input switching lies within 0.9 ps of the table on the
falling arcs and 3.3 ps above it on the rising arc, whose slew lies past the
table's last index of 160 ps. Tying the second input moves the three arcs by
-16.8, -4.7 and +17.9 ps in SPICE. The router's term moves them the same way
by -13.4, -7.1 and +15.1 ps, and OpenSTA not at all. The router's timer is
therefore the one to follow on these cells, though it reads the first arc
2.6 ps slower than SPICE, which is optimistic for hold, and adds 2.9 ps less
than SPICE to the rising arc. OpenSTA
reads hold and setup on such paths optimistically by the whole effect, up
to 21 ps at the core's ports, and so does every timing of these netlists in
OpenSTA, the flat timing of the subsystem among them.

The views also lose a path. The router's view writer leaves the ``FAx1`` arc
from ``CON`` to ``SN``, an arc between two outputs of the cell, out of the
setup checks of a view, so each input of the core whose worst setup path
runs through that arc (into the crossbar slices' ``outstanding`` counters,
from ``xrsp_valid[*]`` and ``xrsp_tag[*]``) takes the next worst path
instead. On release 1.0's core a router session with that arc disabled
timed the setup of every input of the core between 0.16 ps above and 0.01 ps
below its SS view. Both timers time the arc on the netlist. On the core of
the layouts under Results no worst input path runs through it.

``make handoff-fault`` passes only when every one of these damaged views is
refused for its own reason: the top's abstract as the router writes it, with
M7 closed over the reserved tracks, and with one piece of its M7 obstruction
left out; the bank's abstract without the pin ``treq_valid``, its SS timing
view and its GDS cut off halfway, its FF view in place of its SS view, its
SS view said to leave out ``treq_valid``, which it times, its SS
parasitics without every 50th net, and a copy of its layout whose GDS and
view parasitics carry stamps that name another DEF.

Results
-------

``make handoff`` ran on the layouts of runs/030 (final DEF checksums bank
``45bf9b37``, core ``a5110925``, top ``b86a37a9``) from 04:07 to 04:50 on
2026-12-28, with the hand-off scripts of commit 63cc812 before it was
committed (the manifests name 91f5163 with changes), ``HANDOFF_JOBS=2`` and
``HANDOFF_THREADS=2``, beside the top's whole sign-off run. Its partitions'
views had been written by the run before it, on the same layouts and
scripts. Every view of the three levels was built and read back, and every
check passed. Every abstract, netlist and GDS was read back without a fault,
every reserved M7 track of the top is open, and every loaded driver had
parasitics in both timers. No session took more than 1.8 GB. ``make
handoff-fault`` then passed on the same views, each damaged view refused for
its own reason.

The router timed every path of the final reports within 0.00 ps of the
report, at SS and FF and at every level. OpenSTA timed them within 0.08 ps
(bank), 8.17 ps (core) and 3.27 ps (top, from ``rst_n``).

.. list-table:: Timing views against the router's timing of the netlist: lowest and highest port, view minus netlist at SS / TT / FF (ps)
   :header-rows: 1

   * - Level, mode
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``pms_bank``, func
     - 0.00 to +0.01 / 0.00 to 0.00 / 0.00 to 0.00
     - 0.00 to 0.00 at each corner
     - -0.81 to +0.02 / -0.64 to +0.07 / -0.49 to +0.06
     - -0.46 to +0.01 / -0.44 to 0.00 / -0.34 to 0.00
   * - ``pms_bank``, shift
     - -0.01 to +0.01 at each corner
     - as func
     - as func
     - as func
   * - ``pms_core``, func
     - -0.26 to +0.01 / -0.13 to +0.01 / -0.13 to +0.21
     - -0.03 to +0.01 / -0.02 to 0.00 / -0.02 to +0.01
     - -1.15 to -0.02 / -0.57 to -0.11 / -0.62 to -0.06
     - -0.61 to 0.00 / -0.45 to +0.01 / -0.36 to +0.01
   * - ``pms_core``, shift
     - as func
     - as func
     - as func
     - as func
   * - ``pms_top``, func
     - -0.12 to +0.01 / -0.08 to +0.01 / -0.04 to +0.01
     - -0.01 to 0.00 / 0.00 to 0.00 / 0.00 to 0.00
     - -1.21 to -0.17 / -0.67 to -0.11 / -0.67 to -0.09
     - -0.68 to -0.02 / -0.53 to -0.03 / -0.42 to -0.02
   * - ``pms_top``, shift
     - -0.12 to +0.01 / -0.08 to +0.01 / -0.04 to +0.01
     - -0.01 to 0.00 / 0.00 to +0.01 / 0.00 to 0.00
     - -1.71 to -0.16 / -1.35 to 0.00 / -1.12 to -0.09
     - -1.00 to -0.02 / -0.76 to -0.02 / -0.69 to 0.00

The views of release 1.0's core read seven inputs up to 6.29 ps better than
the netlist, through the ``FAx1`` arc from CON to SN that the view writer
leaves out. On this core no view is more than 0.21 ps optimistic at any
port, so no worst port path runs through that arc here; the writer still
leaves it out.

The run before it, with the partitions' views written from the router's
final extraction as before commit 63cc812, failed the top's
``final-paths`` at SS and FF: the top's final report was timed with the
flow's partition views, written from OpenROAD's extraction, and the
hand-off's differed from them by up to 8.86 ps on ``cmd_data[7]`` into the
core. With the views written from the flow's parasitics the same paths read
0.00 ps.

The top's views leave out ``rst_n`` and ``presetn``, and neither the views
nor the port constraints time them. On the netlist with the subsystem's SDC
the router reads 280.15 ps of setup slack on ``rst_n`` and 9,879.14 ps on
``presetn`` at SS in mode ``func``, and over 9.3 ns on both in mode
``shift``.

The router's own timing of the core's netlist on its hand-off parasitics
(OpenROAD's extraction) misses setup at SS by 0.28 ps at one endpoint; on
the final stage's parasitics the flow met setup, and sign-off, on its own
extraction, reads +12.8 ps. The read-back reports this figure and does not
judge it.

OpenSTA's figures are listed as open where they lie outside their bounds:

* The core's views are up to 19.53 ps more pessimistic than OpenSTA on input
  hold (41 ports beyond 15 ps at SS, worst ``bearer_data[31]``) and up to
  18.63 ps on input setup (17 ports at SS, worst ``xrsp_data[33]``), the
  bank's up to 17.07 ps on the hold of ``treq_wdata[42]`` at SS (47 ports).
  OpenSTA's timing of the netlists lies the same amounts from the router's,
  which is the effect of tied inputs described above. The top's views lie
  within 2 ps of OpenSTA.
* In mode ``shift``, OpenSTA finds no path at some ports that the router
  and the views time: 9 scan outputs of the core, 15 scan inputs of the bank
  and 536 ports of the top. A probe found none in OpenSTA even without
  constraints through the port buffer of the core's ``scan_out[18]`` (on
  release 1.0's layout), and the cause has not been followed further.

Not covered: the final stage reports mode ``func`` alone, so the ``shift``
views have no paths of a final report to compare. The three SPEF files of a
level are one extraction, because the kit has one extraction corner. The
SRAM cells of every GDS are empty. The views have not been read by the
sign-off command. The AO32x1 comparison with SPICE covers three arcs at the
slow corner, with a linear input ramp.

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

``make signoff`` builds every level; then runs the sign-off command on the
two partitions side by side (five cores each), beside the project's own checks
on the final layouts (the final layout checks, the floorplan check, the
four-state reset check, the scan shift simulation and the acceptance run on
the assembled final netlists), which read only the build; then the sign-off
command on the top (eleven cores), whose levels check reads the partitions'
verdicts; and last flat timing on the three runs' own parasitics
(``make flat-timing-signoff``), which fails on any setup or hold miss. Every
step runs, and a table of steps, results and times ends the run
(``scripts/signoff_steps.sh``). It fails unless every level reports SIGNOFF
PASS and every step passes. ``SIGNOFF_RELEASE=1`` gives the sign-off command
its release bars, which compare each level's figures with
``runs/signoff.csv``; runs are recorded there (``SIGNOFF_RECORD=1``, never
with a release) only when they are clean enough to record.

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
       ``u_bank3``; with ``FLAT_PARASITICS=signoff``, the sign-off command's
       own extraction of each level at the session's corner, from its last
       whole run (``build/signoff/LEVEL/parasitics``); with
       ``FLAT_PARASITICS=openroad``, OpenROAD's extraction of each level's
       final DEF (``6_views.spef``, ``flow/view_parasitics.tcl``), whose
       body equals the sign-off command's extraction of the same layout
       (runs/027)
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
holds. Negative slack does not stop a session: its figures are printed and
tabled, and ``make flat-timing`` then fails on the table
(``scripts/flat_verdict.awk``) when a session's row is missing or any worst
setup or hold slack is below 0 ps.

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
``u_bank3``. Before them it judges a made-up table with a hold miss of
-0.4 ps at FF and without the row of mode ``shift`` at FF
(``make flat-timing-verdict-fault``), and passes only when the verdict fails
and names both.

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

The layouts of commit 16fc656 were timed on the parasitics of their own
three whole sign-off runs (``make flat-timing-signoff``, 23:49 on
2026-12-27 to 00:29, runs/029). The figures rest on the typical-only SRAM
views and are estimates on every SRAM path.

.. list-table:: Flat timing on sign-off's parasitics, runs/029, worst slack (ps) and failing endpoints
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Hold fails
     - Worst edge path, hold
   * - func
     - SS
     - 14.2
     - 23.4
     - 0
     - 42.1 (``u_bank2 > top``)
   * - func
     - FF
     - not timed
     - 9.6
     - 0
     - 17.3 (``top > u_core``)
   * - shift
     - SS
     - 4,789.5
     - 23.4
     - 0
     - 42.1 (``u_bank2 > top``)
   * - shift
     - FF
     - not timed
     - 9.6
     - 0
     - 17.2 (``top > u_core``)

No endpoint fails. The worst setup path through a partition edge is
``top > u_core`` (+14.2 ps), the command legs into the core. The layouts of
commit 4d68cd3 (runs/028) met the same sessions with setup +11.4 ps and hold
+9.5 ps at FF.

Release 1.0's layouts, below, failed this step.

The release 1.0 run of ``make signoff`` (runs/027) timed the same layouts
on its own three runs' parasitics (``make flat-timing-signoff``) and read
the same figures as the table below, to the tenth of a picosecond; the step
failed on the two FF rows. runs/027 traces the gap between the top's own
timing and flat timing on ``cmd_valid`` to the partitions' views, which the
flow then wrote from the router's extraction, and shows a trial top on views
from OpenROAD's extraction that meets flat timing in both modes.

The run below timed the final layouts of runs/026 (the bank of commit
69d8834, the core of 0ef1e50 and the top of cf37c15) on the sign-off
command's own parasitics (the bank's recording run, the core's of runs/025
and the top's timing-only run), one session at a time
(``make flat-timing FLAT_PARASITICS=signoff``, started at 18:24 on
2026-12-26 from commit 3adc0ab). The figures rest on the typical-only SRAM
views and are estimates on every SRAM path.

.. list-table:: Flat timing on sign-off's parasitics, worst slack (ps) and failing endpoints
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Hold fails
     - Worst edge path, hold
   * - func
     - SS
     - 16.0
     - 1.8
     - 0
     - 1.8 (``top > u_core``)
   * - func
     - FF
     - not timed
     - -5.9
     - 63
     - -5.9 (``top > u_core``)
   * - shift
     - SS
     - 4,800.1
     - 4.2
     - 0
     - 4.2 (``top > u_core``)
   * - shift
     - FF
     - not timed
     - -2.5
     - 13
     - -2.5 (``top > u_core``)

Hold fails at FF on the core's skid registers behind ``cmd_valid``, and on
nothing else. The leg from the port into the core already has the fastest
buffer of the flow's list, because the top's own timing meets its setup by
only +7.6 ps at sign-off; a delay cell large enough for hold at FF would
take about 13 ps at SS. The window is set by the core's clock pin against
the mean register clock arrival, from which the input's budget counts, and
by the timers: on the flow's parasitics the same sessions meet hold (+1.9 ps
at FF). On those layouts the chip had to give ``cmd_valid`` at least 6 ps of
hold at FF beyond its budget's minimum of 0; on the layouts of runs/028 no
such margin is needed. On the layouts of runs/025
the same sessions missed hold by 1.4 ps at FF on three of these endpoints,
with setup +25.4 ps.

The same sessions on the layouts of commit 0ef1e50 (runs/022) met every
path on both extractions: setup +9.7 ps on sign-off's parasitics against
+1.2 ps on the flow's, and hold +23.3 ps (SS) and +9.5 ps (FF) against
+23.8 and +10.0 ps (runs/024). The flow's extraction reads the clock tree's
nets lighter than sign-off's, which moves every region's clock earlier.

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
