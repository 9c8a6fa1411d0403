Top: extraction gap, grid cuts and scan enable pins
===================================================

The top's whole run of runs/022 failed on IR drop and left setup into the
core and bank 3's ``scan_en`` pin slew open. This round found the cause of
each, rebuilt the top from its floorplan at commit 93acf05 (layout written
at 10:53 on 2026-12-26), and ran the top's whole sign-off on it. The
partitions' layouts did not change: their rebuilt DEF and GDS have the same
checksums as before.

Setup into the core
-------------------

The miss of runs/022 (-20.7 ps at SS, ``cmd_data[22]`` into ``u_core``)
was timed again in OpenSTA on the same netlist, views and constraints, once
with the flow's parasitics and once with the sign-off command's own::

  flow SPEF      clock network delay 686.0 (input reference), 301.0 (u_core/clk)   slack   +2.2
  sign-off SPEF  clock network delay 725.1 (input reference), 319.8 (u_core/clk)   slack  -20.5

The sign-off command extracts the top with OpenROAD's extractor and the
kit's cut resistances, while the flow extracts with the router's own. The
two agree on resistance but not on the clock tree's capacitance, which the
router reads 10 to 15% lighter (``clkbuf_2_0_0_clk`` drives 32.7 fF in one
and 37.5 fF in the other). The late clock moves the mean register clock,
from which the top's input budgets count, by 39 ps and the core's clock pin
by only 19 ps, so the command inputs lose 20 ps. Setting the cut
resistances in the router's database changed nothing (the SPEF came out
byte-identical), and extraction from the LEF's resistances moved the clock
by 0.3 ps, so that change was taken out again.

The top's routed repair now aims at 25 ps of setup slack
(``eco_setup_margin``), which covers the measured 22.7 ps. The partitions
keep a margin of 0, so that the committed flow still rebuilds their signed-off
layouts.

Flat timing on the sign-off command's parasitics (``make flat-timing
FLAT_PARASITICS=signoff``) was run on the layouts of runs/022 for comparison.
It meets every path, with more setup slack than on the flow's parasitics,
because the partitions' registers move later with the same tree:

===========================  ====================  ===============
Figure (layouts of 0ef1e50)  Flow SPEF (runs/022)  Sign-off SPEF
===========================  ====================  ===============
func setup, SS               +1.2 ps               +9.7 ps
func hold, SS / FF           +23.8 / +10.0 ps      +23.3 / +9.5 ps
shift hold, SS / FF          +23.8 / +10.0 ps      +23.3 / +9.5 ps
===========================  ====================  ===============

Flat timing meets the command paths that fail through the core's view, so
the view is also pessimistic on them (doc/integration.rst, Hand-off views).

IR drop
-------

The drop at bank 0 sits at the bank's pins, where the top's M7 straps meet
the bank's M6 straps through V6 cuts. With a cut pitch of 80 nm pdngen placed
three cuts across each 288 nm M6 strap (``ROWCOL 3 1``, enclosure 48 nm).
At 78 nm it places four (``ROWCOL 4 1``, 46 nm apart, enclosure 11 nm), which
meets the deck's 45 nm spacing and 11 nm enclosure rules and gives each
crossing a third more cuts.

Doubling the M7 pairs (every 42 tracks instead of 84) was tried first. That
top came out of global route at -40.4 ps and the routed repair left it at
-52.5 ps with 95 endpoints missing, so it was dropped. Global route has read
between -10.3 and -29.0 ps on the other builds of this round, whose changes
were small, so how much of the loss the extra straps caused was not
separated.

Scan enable pins
----------------

The pin buffer of bank 3's ``scan_en`` had been taken away by later repair,
which left the pin on a shared level-0 buffer (264.6 ps against the view's
242.9 ps). The nets from the five pin buffers now carry ``dont_touch`` once
the tree is built; the final netlist has all five buffers, each alone on its
pin's net. Holding the buffers themselves stopped the tree builder's own
reconnection (ODB-0370) and was replaced by holding their nets.

The rebuilt top
---------------

==========================  ======================  ======================
Figure                       Layout of runs/022      This run
==========================  ======================  ======================
Setup after global route     -10.3 ps                -29.0 ps
Setup after detailed route   -23.3 ps                -27.1 ps
Setup after the ECO stage    met (+0.4 ps)           met (+22.7 ps)
Hold after the ECO stage     +11.4 ps                +2.6 ps
Hold (delay) cells           13,019                  12,825
SLVT                         2.75%                   5.22%
``pre_*`` clock arrival      24.0 ps from the mean   24.3 ps from the mean
==========================  ======================  ======================

The whole sign-off run on this layout is in runs/025. It read bank 3's
``scan_en`` pin at 332.3 ps against 242.9 ps, worse than before: the pin's
own ``BUFx4`` now stands alone on it, but the nearest free site lies 100 um
away (no row is left under bank 3), and the bank's pin loads 31.2 fF.

Scan enable pin buffers of BUFx16f
----------------------------------

Commit bf06d16 drives the partitions' ``scan_en`` pins with ``BUFx16f``.
The top was rebuilt with it (final stage met, hold +3.2 ps) and judged by a
timing-only run (``--only electrical,slack``)::

  FAIL  electrical   7 of 13 items passed, 1880 s
          fail slew/func/SS: 2 pins over; worst load_slew19773/A 0.3469 ns (at most 0.32),
            output4961/A 0.3319 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 1882 s
  figures: period_ns=0.7076 setup_slack_ns=0.003464 hold_slack_ns=0.010524

Bank 3's ``scan_en`` pin no longer appears. ``load_slew19773`` lies on the
top's ``test_mode`` tree in the east strip, whose constant the flow's design
repair does not lift as it does for ``scan_en``. ``output4961`` takes one of
bank 3's scan outputs across the strip under the bank, as ``output4960`` did
in the whole run. Both nets are 135 um or more without a free site for a
repeater, so the cure lies in the bank's pin placement (scan pins off the
middle of its south edge) or a stronger output buffer in the bank, which
needs the bank's layout and sign-off again. Not done in this round.
