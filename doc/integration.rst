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
