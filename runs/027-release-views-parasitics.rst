Release 1.0 run, and the partitions' views against sign-off's extraction
========================================================================

This round ran ``make signoff`` for release 1.0 on the layouts that runs/025
and runs/026 signed off, and looked again at the one miss left, flat timing's
hold at FF from ``cmd_valid`` into the core (-5.9 ps on sign-off's
parasitics, runs/026).

Release 1.0: make signoff
-------------------------

``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit 32f3fd7
from 21:19:31 on 2026-12-26, with the build folder of the round before. It
now runs the partitions' whole runs side by side (five cores each) beside the
project's own checks, then the top's (eleven cores), then flat timing on the
three runs' parasitics (commit 2c3e8e1). The sign-off command's release bars
compare each level's figures with ``runs/signoff.csv`` and take no
``--record``; a first start with both stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record`` and was restarted without
the record (commit 32f3fd7).

The first start's build step reran the bank's and the core's ECO stage,
whose outputs were older than their input stamp, and got the same databases:
the final stages did not rerun. The release run's build step (17 s) found
every stage current, and every final DEF kept its checksum (bank
``45bf9b37``, core ``5182aa9c``, top ``5c40514a``).

``build/signoff/steps/summary.txt``::

  build                    PASS         17 s  2026-12-26 21:19:48
  check-final-pms_bank     PASS         94 s  2026-12-26 21:21:22
  check-final-pms_core     PASS        198 s  2026-12-26 21:24:40
  check-final-pms_top      PASS        175 s  2026-12-26 21:27:35
  check                    PASS         55 s  2026-12-26 21:28:30
  xcheck                   PASS          2 s  2026-12-26 21:28:32
  scan-sim                 PASS        312 s  2026-12-26 21:33:44
  acceptance               PASS       2137 s  2026-12-26 22:09:21
  signoff-pms_bank         PASS       3583 s  2026-12-26 22:19:31
  signoff-pms_core         PASS       7049 s  2026-12-26 23:17:17
  signoff-pms_top          PASS       7190 s  2026-12-27 01:17:07
  flat-timing-signoff      FAIL       1312 s  2026-12-27 01:38:59

The three verdicts, with the release bars::

  SIGNOFF PASS pms_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pms_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of the top's run: setup +7.59 ps, hold +8.39 ps, 772.26 mW, IR drop
1.04% (7.3 mV at ``u_bank0``), worst slew 306.9 ps at ``load_slew14102/A``
against 320 ps, levels pass (both partitions' PASS of this run). The bank's:
setup +15.99 ps, hold +13.48 ps, 178.02 mW; the core's: setup +5.72 ps, hold
+0.23 ps, 38.44 mW. The ``record`` check passed at every level (17, 17 and
20 items within 2% of ``runs/signoff.csv``).

The testbench's six runs took 41.2 s in the bank's run, 39.2 s in the core's
and 37.8 s in the top's (``rtl_simulation_s``), with two sign-off runs and
the acceptance build sharing the machine; the bank's is over the 40 s budget
and the command notes it.

The acceptance run on the assembled final netlists (top 53,084 cells, core
81,899, four banks of 41,835): build 1,866 s at 7.0 GB; ``workload`` from
random seed 1 passed in 135 s and from all ones in 121 s, each with
``read_cycles=8`` and 93,273 clock cycles.

Flat timing on the three runs' own parasitics (``make flat-timing-signoff``),
whose verdict now fails the step on a miss (summary, with two columns left out)::

  mode   corner  setup_wns_ps  setup_fails  edge_setup_ps  hold_wns_ps  hold_tns_ps  hold_fails  edge_hold_ps  edge_hold_regions
  func   SS      16.0          0            23.3           1.8          0.0          0           1.8           top > u_core
  func   FF      -             -            -              -5.9         -130.4       63          -5.9          top > u_core
  shift  SS      4800.1        0            4800.1         4.2          0.0          0           4.2           top > u_core
  shift  FF      -             -            -              -2.5         -7.2         13          -2.5          top > u_core
  flat_timing: FAIL func_FF hold -5.9 ps on 63 endpoints
  flat_timing: FAIL shift_FF hold -2.5 ps on 13 endpoints

These are runs/026's figures: the layouts and the sign-off command's
extraction of them are the same. So ``make signoff`` ends in FAIL on this
one step, and release 1.0 is every level signed off with flat timing open.

``make handoff`` ran on the release clone from 23:37 to 00:29 beside the
top's run, on the same layouts, and failed as in runs/026 on the core's SS
and TT views alone: ``liberty-setup-input`` up to +6.29 ps
(``xrsp_valid[0]``) at SS and +3.71 ps at TT against +1.0 ps, in both modes.
Every other read-back item of the three levels passed.

Why the top and flat timing disagree on cmd_valid
-------------------------------------------------

On the same layouts (the bank of 69d8834, the core of runs/025, the top of
cf37c15) the top's own sign-off timing read ``cmd_valid`` into the core at
+7.7 ps setup (SS) and +15.9 ps hold (FF), and flat timing on sign-off's
parasitics at +41.9 ps and -5.9 ps. The top reads the core through the core's
timing views, which the flow writes from the router's final extraction of the
core. Two causes were measured.

**The views' parasitics.** The sign-off command extracts each level with
OpenROAD's extractor and the kit's rules, and sets the kit's via resistances
on the cut layers first. The router's extraction of the same layout, from its
database or from the DEF, with or without those via resistances, gave the
same parasitics every time: it does not take the cut layers' resistance, and
keeps most coupling grounded. On the core's leaf clock net
``clknet_leaf_189_clk``, which clocks the skid registers, the router gave
115 resistors (3,384 ohm in all), 116 ground capacitors and 80 coupling
capacitors (8.62 fF); sign-off's extraction 116 resistors (3,467 ohm), 117
ground and 335 coupling capacitors (7.73 fF). Views written from sign-off's
own SPEF of the core (one corner a session, as the flow writes them) move the
core's arcs as follows against the flow's views:

.. list-table::
   :header-rows: 1

   * - Pin, arc
     - SS
     - FF
   * - ``cmd_valid`` hold constraint
     - +9.8 ps
     - +10.8 to +11.3 ps
   * - ``cmd_valid`` setup constraint
     - -9.5 to -9.9 ps
     - -9.2 ps
   * - ``cmd_data[22]`` hold / setup constraint
     - +11.1 to +11.9 / -10.7 to -11.6 ps
     - +10.7 to +10.9 / -9.9 to -10.1 ps
   * - ``xrsp_valid[0]`` hold / setup constraint
     - +5.0 / -4.5 to -4.7 ps
     - +4.9 to +5.4 / -4.7 to -5.0 ps
   * - clock to ``xreq_valid[18]``
     - +7.7 to +7.9 ps
     - +8.6 ps

The bank's views move by 1.1 to 4.3 ps the same way. The core's clock
insertion is about 10 ps later than its views said: the top read the core's
inputs 10 ps too pessimistic for setup and 11 ps too optimistic for hold.

**The reference of the port budgets.** The budgets count from the mean
register clock arrival. Flat timing takes the mean of every register of the
subsystem; the top's own timing that of its own registers, which are clocked
later at FF (top 502.3 ps, core 494.3 ps, banks 476.5 to 494.6 ps in flat
timing's ``clock_arrival.rpt`` of runs/026). With views from sign-off's
extraction, the top read ``cmd_valid`` at +17.3 ps setup and +4.5 ps hold
(worst hold +2.8 ps at ``cmd_data[32]``) on the same layout, so 10.4 ps of
hold still lie between the top's reference and flat timing's.

The timer session that gave these figures (OpenSTA, the top's final netlist
with the views as leaf cells, one SPEF, one mode and corner) read +7.72 ps
setup and +8.39 ps hold with the flow's views, where the top's whole run of
runs/026 read +7.6 ps and +8.4 ps.

OpenROAD's extraction in the flow
---------------------------------

``flow/view_parasitics.tcl`` runs OpenROAD's extractor on a level's final
DEF, with the kit's rules and the via resistances of the kit's RC settings
(``setRC.tcl``, in kilohms) set on the cut layers, and writes
``6_views.spef``. On the core's and the top's final DEF it wrote SPEF whose
body is byte for byte that of the sign-off command's own extraction of
runs/025 and runs/026 (the headers differ in date). With
``VIEW_PARASITICS=openroad`` the partitions' views are written from it; the
default stays the router's extraction, which release 1.0 was built with.
``FLAT_PARASITICS=openroad`` gives flat timing the same SPEF of every level
without a sign-off run.

Trials: the top on the new views
--------------------------------

Two trial tops were built in a separate build folder from the partitions'
layouts of release 1.0, with the partitions' views written from OpenROAD's
extraction (``VIEW_PARASITICS=openroad``), through the whole flow at the
top's pinned 8 threads. Each was judged by the timer session above (the
top with the new views, on OpenROAD's extraction of the trial top, which is
sign-off's) and by flat timing on OpenROAD's extraction of all three levels
(``FLAT_PARASITICS=openroad``). Neither had a run of the sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top (cf37c15)
     - Trial 1: new views, leg hold aim 5 ps
     - Trial 2: new views, leg hold aim 0 (the released setting)
   * - Top's own timing, setup at SS (func)
     - +7.7 ps (sign-off: +7.6)
     - -4.25 ps (``cmd_data[0]``)
     - +2.08 ps (``cmd_data[5]``); ``cmd_valid`` +5.30
   * - Top's own timing, hold at FF (func / shift)
     - +8.4 / +8.4 ps (sign-off: +8.4)
     - +7.73 / +7.90 ps
     - +7.32 / +7.50 ps (``cmd_valid``)
   * - Flat, func: setup SS / hold SS / hold FF
     - +16.0 / +1.8 / -5.9 ps (63 endpoints)
     - +7.1 / +21.1 / +9.5 ps
     - +11.4 / +21.1 / +9.5 ps
   * - Flat, shift: hold SS / hold FF
     - +4.2 / -2.5 ps (13 endpoints)
     - +21.1 / +9.5 ps
     - +21.1 / +9.5 ps
   * - Top's clock tree, register latency (flow, CTS-0901)
     - 405.9 to 764.9 ps
     - 308.5 to 652.1 ps
     - 308.5 to 652.1 ps
   * - Mean register clock at FF in flat timing: top / core / banks
     - 502.3 / 494.3 / 476.5 to 494.6 ps
     - 411.6 / 424.2 / 406.6 to 425.1 ps
     - 411.6 / 424.2 / 406.6 to 425.1 ps
   * - Hold cells in the top's netlist (``HB*``)
     - 15,623
     - 6,719
     - 6,708
   * - Top's logic cells, cell area (flow)
     - 53,084, 7,128 um2
     - 42,140, 6,351 um2
     - 42,140, 6,351 um2
   * - ``pre_*`` registers from the mean (``make check-final-pms_top``)
     - 23.1 ps
     -
     - 16.3 ps

The released column's flat figures are runs/026's, on sign-off's own
parasitics, which are the same SPEF as OpenROAD's extraction here.

With the new views the top's tree builder sees the partitions' clock pins
with their later insertion and builds a tree about 100 ps shorter, so every
register of the subsystem is clocked earlier at FF and the on-chip variation
on the clock paths shrinks; the hold repair at the top then needs less than
half the hold cells. The flow's own timing of trial 2 after the final stage
reads setup +18.9 ps and hold -2.4 ps (flow extraction and flow views), where
sign-off's extraction gives +2.08 ps and +7.32 ps.

Trial 1's hold aim of 5 ps came from the gap of 10.4 ps between the top's
and flat timing's reference on the released top; on the trial tops, whose tree
differs, the gap turns round (on trial 2 flat timing reads the command legs
6.7 ps better for hold than the top does: +14.0 ps against +7.32 ps), and the
aim cost the top's own setup 4.25 ps. Trial 2
keeps the released aim of 0.

A timing-only run of the sign-off command on trial 2
(``signoff run signoff/pms_top.toml --only slack,electrical -j 4``, 23:17 to
23:48, with the new views as the top's partition views) gave:

::

  FAIL  electrical   7 of 13 items passed, 1837 s
          fail slew/func/SS: 1 pins over; worst load_slew18519/A 0.3486 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst load_slew18519/A 0.3373 ns (at most 0.32)
          fail slew/func/FF: 1 pins over; worst load_slew18519/A 0.3318 ns (at most 0.32)
          (the same pin in mode shift)
  PASS  slack        36 of 36 items passed, 1839 s
  figures: period_ns=0.7076 setup_slack_ns=0.001701 hold_slack_ns=0.007454

The slack figures agree with the timer session above within 0.4 ps (+1.70
against +2.08 ps, +7.45 against +7.32 ps). The one pin over its slew limit is
on the ``test_mode`` tree: ``load_slew18517`` (``BUFx12f``) drives two
``BUFx2`` repeaters over a long wire, the same stretch of tree whose slew
the released top meets at 306.9 ps.

Trial 3 took trial 2 and lifted ``test_mode``'s constant around the routed
repair as well as ``scan_en``'s (the ECO stage). The partitions' ECO stages
gave the same databases with that change, since they list ``scan_en`` alone.
The top's routed repair did not see the pin as over its limit on the
router's extraction and left it as it was (348.6 ps again at sign-off), and
the timed ``test_mode`` paths made it swap threshold voltages (SLVT 8.5%
against 2.7%): setup at the top fell to -4.20 ps on ``cmd_data[9]``. It was
dropped and the ECO stage left as released.

Trial 4 took trial 2 and kept 35% of each slew limit in hand in the scan
trees' design repair at the top (``scan_repair_slew_margin``, 20 released),
which the top's whole flow reads from placement on. A timing-only run of the
sign-off command (02:09 to 02:43, ``-j 6``) read the ``test_mode`` tree's
worst pin at 322.1 ps (``load_slew16910/A``, mode ``func`` and ``shift`` at
SS) against 320 ps, and setup at -2.63 ps on ``cmd_valid`` into the core
(hold +4.97 ps): the extra repeaters moved the placement and the legs, and
SLVT rose to 7.6%. It was dropped.

Trial 2 meets every timing figure that was judged: the top's own setup and
hold in both modes (sign-off's slack check) and flat timing in both modes at
SS and FF. Its setup margin at the top is small (+1.7 ps on the command
inputs), one ``test_mode`` repeater input is 28.6 ps over its slew limit,
and clocks, IR drop, DRC and LVS on its layout have not been run. It is the
candidate for the next round: ``VIEW_PARASITICS=openroad`` as the default,
the ``test_mode`` tree's repair with more of its slew limit in hand, then the
top's whole run and flat timing on its parasitics.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 15b7e91 with an empty HOME (01:26 to
01:59 on 2026-12-27, beside no other run): 16 passed, 0 failed. It rebuilt
the three layouts from nothing with the release's final DEF checksums (bank
``45bf9b37``, core ``5182aa9c``, top ``5c40514a``), so the view extraction
option, off by default, leaves the released layouts as they were. Later
commits change documents and run records only.
