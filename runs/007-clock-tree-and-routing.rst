Clock tree and routing of the partitions
========================================

The flow now runs past placement: clock tree (``4_cts``), global route
(``5_grt``), detailed route (``5_drt``), fill and extraction (``6_final``),
the GDS merge, and the partition views from the routed layout. Each level
started from its placed database of run 005, and each stage ran at 8
threads. Setup is read at SS and hold at SS and FF in one session, with 5%
on-chip variation, and the port budgets count from the mean register clock
arrival once the tree stands. The final figures are on extracted
parasitics. SRAM figures are estimates from a typical-only view.

===========  =======  ========  ===========  =========  =========  ========  ================  ===========
Level        Stage    Cells     Cell area    WNS (ps)   TNS (ps)   Hold      Overflow          Router DRC
                                (um2)                              (ps)
===========  =======  ========  ===========  =========  =========  ========  ================  ===========
pms_bank     place    31,633    5,325        -6.5       -16        -8.0      not run           not run
pms_bank     cts      35,447    5,662        -65.7      -778       -7.4      not run           not run
pms_bank     grt      40,376    6,004        -60.2      -6,753     3.6       0 (59 reserve)    not run
pms_bank     final    40,376    6,004        -60.3      -6,220     1.2       0                 0
pms_core     place    63,708    11,427       0.0        0          -5.8      not run           not run
pms_core     cts      69,998    11,958       -39.0      -19,271    4.4       not run           not run
pms_core     grt      72,913    12,154       -37.9      -20,383    2.3       0                 not run
pms_core     final    72,913    12,154       -31.9      -7,566     4.8       0                 0
pms_top      cts      34,316    5,735        -75.6      -2,644     -1.4      not run           not run
pms_top      grt      failed    n/a          n/a        n/a        n/a       GRT-0116          not run
===========  =======  ========  ===========  =========  =========  ========  ================  ===========

Overflow counts gcell edges over their full capacity; the bank's final
global route has 59 edges over the capacity left after the layer
adjustments, all of them with free tracks. The detailed router closed both
partitions with no violation, and the kit's technology LEF has no antenna
rules, so ``check_antennas`` finds nothing on any level.

Clock tree
----------

With RVT buffers the bank's tree had 470 to 496 ps of insertion delay in
nine levels. LVT buffers (BUFx4 to BUFx12, BUFx16f at the root) brought it
to 393 to 417 ps, skew 24 ps, and the core to 326 to 344 ps. The largest
clock slew at a register is 53 ps in the bank and 60 ps in the core, at SS.

The SRAMs stay on the register tree. Two ways of hanging them on it after
the tree was built were tried and dropped: a buffer at each SRAM clock pin
fed from the parent of the nearest register's leaf put the SRAM clocks 25
to 80 ps after the registers, and one fed from the tree net nearest the
target of 40 ps ahead spread them from 83 to 575 ps. Left on the net, this
tree builder clocks them 20 to 40 ps after the register mean in the bank
(19 to 24 ps in the core), with the fewest hold buffers of the three.

Hold repair uses the HB delay cells, which placement bars with the
platform's other weak cells. It still adds about 7,900 cells to the bank
and 7,600 to the core (3,054 and 4,921 after the tree). They serve the scan
chains' QN to SI hops (about 1,460 endpoints in the bank), which shift mode
times with the same tree, the SRAM write data and the input ports. In the
bank they move the setup misses onto the input ports.

The top was placed on the partitions' placed views and its tree built on
their routed ones. Its registers and the partitions' clock pins span 425 to
841 ps (416 ps of skew, the partitions' own latency included), and hold
repair added 7,120 cells.

``scan_en`` had chains 12 to 20 cells deep after design repair. The tree
stage replaces them with a three-level tree of buffers over clusters of at
most 24 pins (546 buffers in the bank and 546 at the top, in place of 551
and 453).

Routing
-------

The bank's first global route overflowed in a band 40 um high along the
bottom edge (85 of 95 overflowing edges horizontal), where the SRAMs'
pins crowd the channels. The incremental routes after repair left 2,530
tracks of overflow there. A full global route after the repairs, and a
layer adjustment of 0.15 in place of 0.25 on M5 and M6, which carry no cell
pins, brought it to 59 edges over the adjusted capacity and none over the
full capacity.

The top failed global routing:

::

  [WARNING GRT-1285] 1949 nets must cross the edge of the area from (97.5, 318.1)
  to (110.0, 522.1) um, but at these settings the router counts 1366 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

That is the channel between the core's east edge and banks 1 and 2, which
the crossbar legs of slices 1 and 2 cross. The floorplan must give them
more room (a wider channel, or slices 1 and 2 nearer the core).

Remaining misses
----------------

::

  pms_bank  treq_wdata -> u_target.g_entry[*].wdata           128 ends   -60.2
  pms_bank  treq_valid -> u_target.g_entry[*].u_entry_gate    5 ends     -49.4
  pms_core  g_xbar[*].u_xbar.g_bus[*].wdata_q -> xreq_wdata   1,372 ends -31.9
  pms_core  g_xbar[*].u_xbar.g_bus[*].addr_q -> xreq_addr     194 ends   -21.0
  pms_top   u_slice2.ahead -> u_slice2.treq_wdata (after the tree)       -75.4

Every miss of the partitions is on a port path. The bank's request inputs
have 440 ps of the cycle outside and need hold buffers against their
minimum of 0 ps, and ``treq_valid`` drives the request queue's clock gates,
which the tree clocks about 205 ps before the registers. The core's
crossbar outputs have the budget of 515 ps outside. These need the budgets
or the RTL (a register before each entry gate's enable) to change, not the
flow.

Time and memory
---------------

===========  =============  =============  =============  =============  ===========
Level        4_cts          5_grt          5_drt          6_final        Views (3)
===========  =============  =============  =============  =============  ===========
pms_bank     24 s, 1.1 GB   27 s, 1.3 GB   18 s, 1.8 GB   10 s, 1.1 GB   16 s
pms_core     50 s, 1.5 GB   33 s, 1.5 GB   19 s, 1.8 GB   13 s, 1.3 GB   58 s
pms_top      51 s, 1.5 GB   42 s, 1.9 GB   failed
===========  =============  =============  =============  =============  ===========

The GDS merge took about 20 s a partition (100 MB, with 550,000 fill
cells in the bank). From placement to views the bank took 1.9 minutes and
the core 3.3 minutes.

Not run: sign-off on the routed layouts, the shift mode, the
equivalence of the routed netlists, and everything of the top after its
global route.
