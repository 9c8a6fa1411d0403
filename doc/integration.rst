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

Hand-off views
==============

The Makefile builds, for each partition, an abstract LEF and a Liberty view
for each corner (SS, TT and FF), each written in a session with that corner
alone and from the partition's SDC without its driving cells. GDS, the
routed netlist and extracted parasitics follow once the levels are routed.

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
       within 2 points of 62% (bank) or 64% (core). The top has no target.
     - The specification's targets, measured as the floorplan check measures
       them on the placed layout
     - pass or fail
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
50% utilization target, the ``map_*`` registers held to 0 ps as the top holds
its ``pre_*`` registers, and a clock-path slew limit of 1 ps added to mode
``func``), and passes only when exactly those items fail.

The core's final layout misses the utilization band, although its placed
layout meets it. The cells that the clock tree and the timing and hold
repair add after placement take it more than 2 points over 64%. On the top's
first final layout every ``pre_*`` register is clocked more than 30 ps away
from the mean ``clk`` arrival, so the check of design review row P3 fails
there.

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
