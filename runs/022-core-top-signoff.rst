Core and top sign-off on the closure layouts
============================================

Both whole runs ran from a clean copy of commit d0c8bba from 05:58 on
2026-12-26, beside the bank's runs, and read the final layouts of commit
0ef1e50 (the core of runs/018 r6 and the top of runs/020 r6) with the bank's
layout of commit be7746c.

Core
----

The core's run ended at 08:50 (10,276 s)::

  SIGNOFF FAIL pms_core (not signed off): 27 passed; failed: slack; open: record;
    not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... synth_cells=61934 die_area_um2=22835 core_area_um2=21270 cell_area_um2=12860
    power_mw=38.434 period_ns=0.7076 setup_slack_ns=0.005717 hold_slack_ns=0.000234
    timed_endpoints=86440 exceptions=4 excepted_endpoints=0

Setup and hold are met in both modes at every corner (setup +5.7 ps, hold
+0.2 ps, the least at FF in mode ``shift``). The slack check failed only on
the pending list::

  fail pending/*: nothing fails under the pending row pms_core:slack: remove the row

Commit e05270a removed the row. The record check stays open until a run
with ``--record`` writes the core's figures, which takes a whole run again
(about 2 h 50 min on this machine with the other runs beside it). That run
was not started, because it would not have ended within this round. The
run's check lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 92 s
  PASS  design       14 of 14 items passed, 93 s
  PASS  placement    4 of 4 items passed, 104 s
  PASS  structure    7 of 7 items passed, 131 s
  PASS  grid         7 of 7 items passed, 174 s
  PASS  lvs          7 of 7 items passed, 605 s
  PASS  macros       7 of 7 items passed, 1006 s
  PASS  equiv        6 of 6 items passed, 1770 s
  PASS  crossings    2 of 2 items passed, 1966 s
  PASS  coverage     3 of 3 items passed, 2096 s
  PASS  rtl          6 of 6 items passed, 2527 s
  PASS  parasitics   3 of 3 items passed, 3284 s
  PASS  electrical   13 of 13 items passed, 3285 s
  FAIL  slack        36 of 37 items passed, 3296 s
  PASS  corners      11 of 11 items passed, 3297 s
  PASS  power        3 of 3 items passed, 4309 s
  PASS  routing      6 of 6 items passed, 4328 s
  PASS  bench        9 of 9 items passed, 4523 s
  PASS  ir           2 of 2 items passed, 5434 s
  PASS  gatesim      12 of 12 items passed, 5976 s
  PASS  drc          3 of 3 items passed, 6268 s
  PASS  mutants      2 of 2 items passed, 7258 s
  PASS  exceptions   3 of 3 items passed, 10266 s
  PASS  clocks       10 of 10 items passed, 10268 s
  PASS  constrained  19 of 19 items passed, 10268 s
  PASS  sdc          20 of 20 items passed, 10276 s
  N/A   levels       no macro is a hardened block with a gds and no netl
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL pms_core (not signed off): 27 passed; failed: slack; open

The request valid registers that the flow clocks one leaf buffer early stand
55.4 ps ahead of the mean (``make check-final``), and the clocks check passes
with them listed as clocked apart.

Top
---

The top's run (``-j 5``, patience 3) ended at 09:27 (12,525 s)::

  SIGNOFF FAIL pms_top (not signed off): 23 passed; failed: ir, drc, clocks;
    open: slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 163 s
  PASS  size         2 of 2 items passed, 167 s
  PASS  structure    7 of 7 items passed, 172 s
  N/A   antenna      the kit has no antenna rules
  PASS  rtl          6 of 6 items passed, 418 s
  PASS  equiv        6 of 6 items passed, 559 s
  PASS  coverage     3 of 3 items passed, 731 s
  PASS  bench        10 of 10 items passed, 732 s
  PASS  gatesim      12 of 12 items passed, 1650 s
  PASS  grid         7 of 7 items passed, 3150 s
  PASS  placement    4 of 4 items passed, 3370 s
  PASS  mutants      2 of 2 items passed, 3423 s
  PASS  lvs          7 of 7 items passed, 4264 s
  PASS  macros       11 of 11 items passed, 4654 s
  PASS  crossings    9 of 9 items passed, 5796 s
  PASS  power        4 of 4 items passed, 7693 s
  PASS  parasitics   3 of 3 items passed, 8197 s
  OPEN  electrical   9 of 13 items passed, 8197 s
  OPEN  slack        35 of 36 items passed, 8199 s
  PASS  corners      11 of 11 items passed, 8199 s
  PASS  exceptions   3 of 3 items passed, 9703 s
  PASS  constrained  19 of 19 items passed, 9704 s
  FAIL  clocks       16 of 17 items passed, 9704 s
  PASS  sdc          21 of 21 items passed, 9706 s
  FAIL  ir           0 of 2 items passed, 10859 s
  PASS  routing      6 of 6 items passed, 11329 s
  FAIL  drc          3 of 4 items passed, 12525 s
  OPEN  levels       1 of 2 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       0 of 1 items passed, 0 s

* ``clocks`` meets every item: the precoder registers' clock pins, behind
  port clock buffers of at most 10 registers each, are within the 60 ps
  slew at TT, and port skew passes. The check failed only on the pending row
  for the old slew miss, which is now removed.
* ``slack``: shift-mode hold from the scan ports is met at both corners
  (-21.2 ps before). Setup misses by 20.7 ps at SS from ``cmd_data[22]``
  into the core, on 101 of 19,867 endpoints, timed through the core's view.
  The hand-off read-back (doc/integration.rst, Hand-off views) found the
  core's view up to 21.3 ps more pessimistic on inputs than the core's
  netlist timed in OpenSTA, and flat timing of the same layouts meets every
  path into the core (worst edge path +1.2 ps). The views are written by the
  router's timer, and the top is signed off by OpenSTA.
* ``electrical``: bank 3's ``scan_en`` pin at 264.6 ps against the view's
  242.9 ps at SS (261.5 ps before). The flow gave each partition pin a
  buffer of its own, but later repair reused four of the five buffers for
  other loads, so bank 3's pin is again driven over a long wire. The buffers
  need ``set_dont_touch`` once wired.
* ``ir`` fails: 2.31% on VDD and 2.36% on VSS against 2%, at bank 0, where
  run 016 passed. The M6 to M7 via arrays now have three cuts at the wider
  pitch, and the banks' cells changed too; the two were not separated.
* ``drc`` meets every item: no V6.S.1-2-3 marker is left (14,918 in run
  016), on the 765 windows of the die that the deck ran. The check failed
  only on the pending row for the old markers, which is now removed.
* ``levels`` takes the bank's PASS (runs/021) and finds no passing run of the
  core on its GDS.

Flat timing
-----------

``make flat-timing`` on the same final layouts (the top's netlist and SPEF of
05:32, the core's of 05:16, the bank's of 04:14), one session at a time:

=====  ======  =============  ===============  ===========  ==============
Mode   Corner  Setup (ps)     Edge setup (ps)  Hold (ps)    Edge hold (ps)
=====  ======  =============  ===============  ===========  ==============
func   SS      +1.2, 0 fail   +1.2, core>top   +23.8        +41.4, top>core
func   FF      -              -                +10.0        +18.8, top>core
shift  SS      +4,624.8       +4,624.8         +23.8        +45.4, core>top
shift  FF      -              -                +10.0        +20.3, top>core
=====  ======  =============  ===============  ===========  ==============

Flat timing passes in both modes at SS and FF, with no miss anywhere.

Clock arrival at the registers by region, mode ``func`` at SS::

  region   registers    mean ps     min ps     max ps
  top           9069      687.4      610.5      714.2
  u_core       20054      675.9      614.4      687.1
  u_bank0       8717      665.8      648.8      689.6
  u_bank1       8717      679.1      662.2      702.9
  u_bank2       8717      663.3      646.4      687.1
  u_bank3       8717      666.1      649.1      689.9

The shift-mode hold misses from the top's scan inputs (-27.2 ps at SS before,
against the subsystem-wide mean) are gone at SS.
