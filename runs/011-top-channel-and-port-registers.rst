The top's channel and the crossbar's port registers
===================================================

The top's global route had stopped in every run since 007 with about 1,950
nets that had to cross the 12 um channel between the core and banks 1 and 2.
Runs here were built at 8 threads from the RTL of commit 21aebdc and the
flow of commit 24ef900 (settings trials at 3 or 4 threads in scratch
folders, from the same placed databases).

Slices in the channel
---------------------

Synthesis flattens the top, so only the slices' registers keep their module
names; their gates are unnamed. Inclusive regions that held the registers
alone (run 008) let the gates spread along the channel and into the gaps
between the banks. The flow now collects a slice's cells as its named cells
and the unnamed gates reached from them over nets of at most 16 pins, 3,796
and 3,925 cells for slices 1 and 2, and holds them in the channel beside
their half of the core's east edge through global placement.

The top then routed globally for the first time, and detailed routing in
the channel had no violations, but timing collapsed:

::

  clkbuf_14_1__f_clk   BUFx8_ASAP7_75t_L  at 117.9,389.3  (gap between banks 1 and 2)
  clkbuf_13_1_0_clk    BUFx4_ASAP7_75t_L  at 102.3,523.0  (north of the core)
  clkbuf_12_0_0_clk    BUFx8_ASAP7_75t_L  at 110.5,389.1
  ...                                     (16 levels)
  global route: WNS -436.1 ps, hold -298.7 ps; slice register clock 1,324 ps

The tree builder and the repair commands place their new cells outside
every region, so the slices' clock buffers landed north of the core and in
the gap between the banks, and each level crossed the channel's length.
Releasing the regions after global placement gave a clock tree step of
-54.7 ps and hold -11.2 ps on the same placement. The regions now run from
the core's middle to the far end of the neighbouring bank, and are released
before repair.

Bit order on both sides of the channel
--------------------------------------

With repair and buffers inside the channel, the global route failed again
at the core's east edge (203% of capacity near (95, 303) um, 963 nets
against 967 tracks between y 438 and 522 um). The slices select each
request bit from five initiators, whose pins the pin placer had spread
over the edge, and the bank's pins stood in any order. The core's pins for
slices 1 and 2 now stand in bit order (the five request copies of a bit
beside the response bit, two M4 tracks apart), slice 1's at the north
corner and slice 2's at the south corner of the east edge. The bank places
its request and response bits in the same order and pitch, 58.1 um up its
west edge, which puts each bank pin within 2.2 um (bank 1) and 4.5 um
(bank 2) of the core's pin for that bit. The top's global route then
passed with 10% of each layer held back, and detailed routing finished
with no violations in 45 s.

Once the core had grown 11 um taller, a later global route failed again at
the core's north-east corner (204% in one gcell), where slice 1's pins ended
2.16 um below the corner and the routes from the north edge turn into the
channel. The groups now keep 8.64 um from the corners, which leaves the bank
pins within 6.5 um (bank 1) and 4.4 um (bank 2) of the core's, and the top
routes with no violations.

Port registers behind clock gates
---------------------------------

The crossbar's port registers loaded through clock gates. The gates sit
ahead of the tree's leaves, so the registers were clocked 40 to 60 ps after
the mean (bank port skew 39.1 ps against 35.4 ps in run 009, core output
registers 61 ps late), and where a port drove the enable, as
``treq_valid`` into the bank's head gate, the gate's early clock took
160 ps from the leg:

::

  treq_valid (in) -> input5491 -> ... -> u_target.u_head_gate.u_icg/ENA   -63.25 ps

These registers now take ``clk`` with a load enable (commit 21aebdc).

===========  ==========================  ==========================
Level        Before (run 010, final)     After (final, this run)
===========  ==========================  ==========================
pms_bank     -60.2 / -6,220 ps           -37.9 / -5,600 ps
pms_core     -42.4 / -15,918 ps          -41.1 / -361 ps
pms_top      cts -58.2 ps, no route      final -32.3 / -6,015 ps
===========  ==========================  ==========================

The bank's worst paths are the request data inputs, where hold buffers for
the 0 ps minimum delay take about 140 ps at SS. A trial that gave them 40 ps
more of the leg (input delay 400 ps) was synthesized anew and came out at
-77.0 ps with the lane adder failing, so the 440 ps budget stays. The core's
worst paths are the ``xreq_valid`` outputs against their 550 ps budget; its
request data now has 450 ps (Mweelrea-PMS timing budgets, Framer core). The
top's worst paths are the ``pre_data`` outputs of the aligner in the east
strip. No sign-off had been run on these layouts when this record was
written.
