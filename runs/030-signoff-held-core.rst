Sign-off of the layouts with the core held at its frozen height, and hand-off views on them
==========================================================================================

runs/029 mended four interface defects, laid out the core and the top again
and held the core at the frozen outline's height of 282.96 um (commit
c966537), but only timing-only sign-off runs had been made on those
layouts. This round signs them off whole at every level, runs flat timing
and the project's checks on them, and builds and reads back the hand-off
views, after a change to the parasitics that the partitions' hand-off views
are written from.

The layouts
-----------

The layouts are those that ``make`` builds from commit c966537 and every
later commit of this round, whose changes touch no input of the flow:
final DEF checksums bank ``45bf9b37``, core ``a5110925``, top ``b86a37a9``
(die 483.84 x 774.144 um; core die 79.488 x 287.28 um, 22,835 um2; bank
unchanged since runs/028). They were built on this machine in runs/029.

Each run below is on a clean clone of the commit named, in ``/work``, with a
copy of the build folder that held these layouts. The build step's content
checks found every stage current but the GDS of the core and of the top:
the worktree had not streamed the core's GDS again after its last rebuild
(the GDS stage's stamp listed the DEF of an earlier core), so the build step
streamed the core's GDS and merged the top's again (76 s). Every sign-off
run below reads those GDS.

The sign-off runs
-----------------

``make signoff SIGNOFF_RECORD=1`` started at 01:51 on 2026-12-28 on a clean
clone of commit 3109fe0:

``build/signoff/steps/summary.txt`` of that run::

  build                    PASS         76 s  2026-12-28 01:53:00
  check-final-pms_bank     PASS         60 s  2026-12-28 01:54:00
  check-final-pms_core     PASS        109 s  2026-12-28 01:55:49
  check-final-pms_top      PASS        112 s  2026-12-28 01:57:41
  check                    PASS          2 s  2026-12-28 01:57:43
  xcheck                   PASS          3 s  2026-12-28 01:57:46
  scan-sim                 PASS        233 s  2026-12-28 02:01:39
  signoff-pms_bank         PASS       2171 s  2026-12-28 02:29:11
  acceptance               PASS       1739 s  2026-12-28 02:30:38
  signoff-pms_core         FAIL       4500 s  2026-12-28 03:08:00

The core's run failed on its ``goals`` check alone, because of the pending
row that runs/029 had written for the core's die area of commit 16fc656::

    FAIL  goals        1 of 2 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row pms_core:goals:die_area_um2: remove the row
    SIGNOFF FAIL pms_core (not signed off): 27 passed; failed: goals

The die area now reads 22,835 um2, within the goal. The top's whole run had
started; it reads the core's verdict in its ``levels`` check, so it was
stopped after 8 minutes. Commit 91f5163 removes the row, and the core's and
then the top's whole runs were made again on the same clone and build
folder, brought to that commit (``make signoff-pms_core SIGNOFF_RECORD=1``,
``make signoff-pms_top SIGNOFF_RECORD=1``), then ``make
flat-timing-signoff``. The commits between 3109fe0 and 91f5163 change
``signoff/pending`` alone, which only the core's ``goals`` check reads.

The two partitions' verdicts (the bank's from the first run, the core's
from the second, 03:16 to 04:28)::

  SIGNOFF PASS pms_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=65911 ... power_mw=178.17 period_ns=0.7076 setup_slack_ns=0.015986 hold_slack_ns=0.013483
  SIGNOFF PASS pms_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=22835 ... power_mw=38.656 period_ns=0.7076 setup_slack_ns=0.012806 hold_slack_ns=0.002789

The bank's figures equal those of runs/029 and runs/028 (its layout is
unchanged). The core's: setup +12.8 ps, hold +2.8 ps (runs/029's timing-only
run read the same), 38.66 mW, 62,298 synthesized cells, 12,827 um2 of cell
area. Its timing audit (``sdc``, ``constrained``, ``clocks`` and
``exceptions``) ended at 4,289 s. The testbench's six runs took 38.1 s in
the bank's run and 33.7 s in the core's, against 40 s.

The top's whole run, 04:30 to 05:59 at eleven jobs::

  PASS  power        4 of 4 items passed, 1808 s
  PASS  grid         7 of 7 items passed, 2908 s
  PASS  crossings    9 of 9 items passed, 2968 s
  PASS  ir           2 of 2 items passed, 3475 s
  PASS  lvs          7 of 7 items passed, 3780 s
  PASS  macros       11 of 11 items passed, 3817 s
  PASS  parasitics   3 of 3 items passed, 4033 s
  PASS  electrical   13 of 13 items passed, 4033 s
  PASS  slack        36 of 36 items passed, 4034 s
  PASS  corners      11 of 11 items passed, 4034 s
  PASS  drc          3 of 3 items passed, 4390 s
  PASS  constrained  19 of 19 items passed, 4912 s
  PASS  clocks       16 of 16 items passed, 4912 s
  PASS  exceptions   3 of 3 items passed, 4912 s
  PASS  sdc          21 of 21 items passed, 4912 s
  PASS  routing      6 of 6 items passed, 5338 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(The checks before ``power``, from ``lock`` to ``mutants``, passed as
well.) Its figures:

* Setup +8.7 ps at SS in mode ``func``, from ``cmd_data[7]`` into the core;
  +113.5 ps at TT and +166.2 ps at FF. Hold +10.4 ps at FF
  (``u_aligner.pre_data[40]`` into ``pre_data[42]``'s scan input), +23.4 ps
  at SS. The same figures as runs/029's timing-only run.
* 772.9 mW; static IR drop 1.04% (7.3 mV, in bank 0) on both rails, against
  2%.
* Worst slew 204.1 ps at ``u_bank3/scan_en`` against 237.2 ps; clock pin
  slew 41.5 ps against 60 ps; skew of the ``clk`` port registers 18.6 to
  23.7 ps against 35.4 ps in mode ``func``.
* DRC: no violation on 765 of the die's 3,822 windows; LVS: no short, no
  open in 54,505 nets.
* ``levels``: both partitions' runs of this round say PASS on the same GDS
  and RTL.
* The testbench's six runs: 33.9 s.

The project's checks on the final layouts, in the first run:

* ``check-final`` at each level: pass. SLVT 5.82% (bank), 12.59% (core),
  2.60% (top) against 28%; final utilization 63.2% and 67.4%; the ``pre_``
  registers within 9.4 ps of the mean clock arrival (limit 30 ps).
* ``check`` (floorplan), ``xcheck`` (four-state reset), ``scan-sim``: pass.
* ``acceptance`` on the assembled final netlists of the top, the core and
  four banks (297,373 cells simulated): pass, from random seed 1 and from
  all ones; reads 8 cycles, 4,096-cycle symbols, 258 cut symbols, every
  vector aligned, the bearer at full rate.

``make flat-timing-signoff`` on the three whole runs' parasitics (04:40 to
04:58, two sessions at a time beside the top's run; it read the top's
parasitics once that run had written them)::

  mode   corner  setup_wns_ps  setup_fails  edge_setup_ps  hold_wns_ps  hold_fails  edge_hold_ps
  func   SS      16.0          0            26.1           16.0         0           22.9
  func   FF      -             -            -              8.0          0           15.5
  shift  SS      4812.8        0            4812.8         16.0         0           22.9
  shift  FF      -             -            -              8.3          0           15.7
  flat_timing: PASS

Hand-off views
--------------

``make handoff`` had last run on release 1.0's layouts. On these layouts,
with the scripts as they were, every partition view passed its read-back,
and the top's ``final-paths`` failed at SS and FF: up to 8.86 ps on
``cmd_data[7]`` into the core, and 5.47 ps on a path from the core into
slice 1. The hand-off wrote the partitions' timing views from the router's
final extraction, while since commit 6cd9f06 the flow writes them from
OpenROAD's extraction (``VIEW_PARASITICS``), the same as sign-off's, and
the top's final report was timed with those. The hand-off of a partition
was so not the view that the top was closed against.

Commit 63cc812 writes a partition's hand-off views and SPEF from the
parasitics of the flow's views. The final report's paths were timed on the
final stage's extraction, so at a partition the read-back now times them in
sessions of their own on those parasitics, with the constraints as read on
them. A first try with the hand-off constraints, read on the other
extraction, placed every port path of the bank 2.07 ps off its report,
because the mean clock arrival that the port delays count from moved. The
copy of a partition's layout also takes the view parasitics' stamp, and is
refused when it lists another DEF; ``make handoff-fault`` shows the refusal.
A read-back summary also took a stale report of an earlier run where the
new judgement had failed; each judgement now removes its old report first.

``make handoff`` then passed every check at every level (04:07 to 04:50, two
jobs of two threads beside the top's whole run), and ``make handoff-fault``
passed. The figures are in the Integration notes, Hand-off views, Results.
On this core no view is more than 0.21 ps optimistic at any port: the
``FAx1`` arc that the view writer leaves out lies on no worst port path.
The router's timing of the core's netlist on the view parasitics misses
setup at SS by 0.28 ps at one endpoint, where sign-off reads +12.8 ps; the
read-back reports it without judging it.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 7d52f34 in ``/var/cache``, with an
empty HOME and no other environment than PATH, passed 17 of 17 checks in
30.5 minutes (06:06 to 06:37). It rebuilt every level from nothing with the
final DEF checksums above. Later commits change documents and run records
alone.

Not run
-------

* A release with the sign-off command's release bars: ``make signoff`` was
  run with ``SIGNOFF_RECORD=1`` to record these layouts' figures.
