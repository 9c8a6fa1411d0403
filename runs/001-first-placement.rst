First placement of every level
==============================

The first RTL of all three levels was synthesized and placed at full size,
partitions first, with scan swapped after the floorplan and stitched after the
first global placement. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% on-chip variation, 21 ps of setup uncertainty and ideal clocks, after the
placer's design repair (no timing repair yet). The SRAMs have a typical view
only, so their figures are estimates.

Results
-------

===========  ===========  ===========  ===========  ======  =========  =========  ========
Level        Synthesized  Placed       Cell area    Util.   WNS (ps)   TNS (ps)   Hold
             cells        cells        (um2)                                      (ps)
===========  ===========  ===========  ===========  ======  =========  =========  ========
pms_bank     31,888       41,488       6,861        62.7%   -307.3     -86,374    -6.3
pms_core     56,863       62,128       11,196       64.1%   -100.6     -10,541    -6.0
pms_top      20,530       26,943       4,939        n/a     -665.5     -51,573    -3.8
===========  ===========  ===========  ===========  ======  =========  =========  ========

Placed cells exclude taps and end caps. With four banks the subsystem has
204,945 synthesized and 255,023 placed cells. The sizing parameter is already
at its largest accepted value (four lanes), so it stays there: no other value
comes nearer the planned 270,000.

Floorplan sizes
---------------

The bank's SRAMs fill 33,708 um2, so at 62% utilization (cells, taps and
SRAMs over the core, as sign-off counts it) its core is 64,630 um2. The two
SRAM rows fix the height at 177.72 um, which leaves 22.84 um for each of the
six channels in place of the planned 28 um. The bank die is 368.064 x
183.6 um. The core is 75 um wide so that the top's port buffers fit between
it and the west pins, and 263.52 um tall at 64%.

The top is sized by the bank stack: four banks and three gaps of 10.8 um,
which keeps the partitions on the rows and the M4 tracks (12 um is no
multiple of 2.16 um). The die is 483.84 x 774.144 um, exactly 1.6 times as
tall as wide, against the plan's estimate of 460 x 736 um. The core sits
8.2 um inside the west edge and 11.66 um from the banks.

Failing paths
-------------

Bank, -307 ps: the target's response select, from the channel read
registers to ``u_target.trsp_data`` at the west edge, through a 24-way
select spread over the whole bank (the leg that the plan names as the
longest). The placer spends three repair buffers on the way and still misses
by 300 ps.

::

  u_target.response[2][21]$_DFF_P_ -> u_target.trsp_data[75]$_DFFE_PP_  slack -307.31

Top, -665 ps: the crossbar slice arbitration, from the core's request
valid pins through the round-robin grant to the slice request register
(``u_slice1.treq_addr``), with 450 ps of repair buffers on long wires. The
slices are not yet held to regions beside their banks.

::

  u_core/xreq_valid[17] -> u_slice1.treq_addr[3]$_DFF_P_  slack -665.45

Core, -101 ps: the superframe counter's close path.

Checks
------

The floorplan check passes on all three levels. ``signoff run --early`` on
the bank's placed DEF gives SIGNOFF PARTIAL with lock, placement (taps), sdc,
constrained and exceptions passed.

Not run: clock tree, routing (so no overflow or DRC figures), equivalence, the
shift mode and the fast corner.
