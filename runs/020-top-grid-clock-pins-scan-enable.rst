Top: grid vias, precoder clock pins, scan_en pins and shift hold
=================================================================

The top's whole sign-off on the layouts of commit 3945865 (run 016) failed
DRC and left clocks, electrical and slack open::

  drc         V6.S.1-2-3, 14,918 markers in the top grid's M6 to M7 via arrays
  clocks      clock pin slew 90.7 ps against 60 ps at TT, 118 pre_* register pins
  electrical  u_bank3/scan_en 261.5 ps against the bank view's 225.1 ps
  slack       shift-mode hold -21.2 ps at SS, scan_in[114] into slice 3

Causes and fixes
----------------

* Grid vias. The top grid connected its M6 straps to the M7 straps, and both
  to the partitions' M6 pins, with the default via arrays, whose V6 cuts
  stand 34 nm apart against the 45 nm rule. Both connections now have a cut
  pitch of 0.34 x 0.08 um. The power-grid stage writes the via as
  ``via6_7_32_288_3_1_340_80`` (three 32 nm cuts, 48 nm apart). The M7
  straps stand on the first two tracks of each group of three, and the third
  (the vectoring bus's) stays free, as the floorplan's track pattern holds.
* Precoder clock pins. At global route the ``pre_*`` registers run 50 to
  78 ps ahead of the mean, because the slices' clock through the channel
  arrives later once routed, and the flow gave each early leaf net one
  ``BUFx4`` for about 30 registers. Each buffer now drives at most 10
  neighbouring registers, split by place, and rounds repeat until no group
  is more than 15 ps ahead. The balance also runs after the tree on the
  placement's estimate, where it found the groups within 2.1 to 3.2 ps and
  added nothing.
* ``scan_en`` at the partition pins. The pin's limit is the view's, and a
  buffer shared with the top's own flops drove it over a long wire. Each
  partition's ``scan_en`` pin now gets a ``BUFx4`` of its own, placed at the
  pin (five buffers).
* Shift-mode hold from the scan ports. The flow met hold on every scan input
  at global route by 10 ps, and routing and the ECO stage took more than
  that from the inputs that the top's scan ports feed. These 136 inputs (the
  first flop of each top chain and the partitions' ``scan_in`` pins) now get
  a margin of 45 ps, the others keep 10 ps.

Results
-------

Flow at SS after the ECO stage, both corners, extracted. Run r4 used the
core of runs/018 r3; run r5 the core with its request valid registers
clocked early; run r6 also the core's bearer budget of 378 ps.

====  =============================  ===========  ===========  ==============
Run   Setup                          Hold         Delay cells  Port clock
                                                               buffers
====  =============================  ===========  ===========  ==============
016   met (commit 3945865)           +2.9 ps      13,152       17
r4    met                            +0.2 ps      14,869       193
r5    -11.4 ps, bearer into core     -10.7 ps     not counted  158
r6    met, +0.4 ps                   +11.4 ps     13,019       187
====  =============================  ===========  ===========  ==============

In run r5 the bearer inputs into the core missed setup and hold on the same
paths: the core's budget gave the top's port buffer 60 ps, which the top
clock tree's on-chip variation between its mean and the core's clock pin
used up on both sides (see Mweelrea-PMS timing budgets, Framer core). The
core's bearer inputs now carry 95 ps as the command inputs do.

In run r6 the precoder groups ran 75.3 ps ahead of the mean at global
route; four rounds of buffers brought the worst to 15.7 ps ahead. Setup at
the top is met on every class of path, the closest being the core's request
valid outputs into slice 0 (+0.4 ps) and the command inputs into the core
(+0.6 ps). The router left no violation, and global routing ended with 5
tracks of overflow on 5 edges.

Clock arrival by region in flat timing (func, SS) on the layouts of run r5,
from the report that flat timing now writes::

  region   registers    mean ps     min ps     max ps
  top           9069      713.6      632.7      730.5
  u_core       20054      709.6      647.9      728.1
  u_bank0       8717      703.6      686.7      727.4
  u_bank1       8717      703.8      686.9      727.6
  u_bank2       8717      694.0      677.0      717.8
  u_bank3       8717      699.3      682.4      723.2

The tree builder takes each partition's clock pin with the insertion delay of
its timing view, so the top's registers and those of the partitions stand
within 20 ps of each other on average. The top's delay cells (13,019) are
therefore not a clock misalignment between the levels. They were not split
by cause.
Flat timing of r5 met setup (+0.4 ps, ``bearer_data[54]`` into the core) and
hold (+1.5 ps) in mode ``func`` at SS; the FF and ``shift`` sessions were
stopped for memory while the sign-off runs started, and flat timing of r6 was
not run.

Not checked here: the sign-off command's DRC, clocks and electrical checks,
which the top's whole run gives.
