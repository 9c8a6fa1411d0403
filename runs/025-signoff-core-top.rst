Sign-off runs: the core recorded, the rebuilt top
=================================================

Both whole runs ran from clean copies of the repository, with the build
folder shared, and one at a time per level. The bank's run of runs/021
stands, since its layout has not changed.

Core
----

The core's recording run (``--record``) ran on commit 518034f from 09:35 to
11:41 on 2026-12-26 (7,556 s) and read the core's final layout of commit
0ef1e50, the same layout as runs/022::

  SIGNOFF PASS pms_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=61934 die_area_um2=22835 core_area_um2=21270 cell_area_um2=12860
    power_mw=38.434 period_ns=0.7076 setup_slack_ns=0.005717 hold_slack_ns=0.000234
    timed_endpoints=86440 exceptions=4 excepted_endpoints=0

Its figures stand in ``runs/signoff.csv`` (commit 108f710). The check lines::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 91 s
  PASS  placement    4 of 4 items passed, 97 s
  PASS  structure    7 of 7 items passed, 118 s
  PASS  design       14 of 14 items passed, 122 s
  PASS  grid         7 of 7 items passed, 143 s
  PASS  equiv        6 of 6 items passed, 238 s
  PASS  lvs          7 of 7 items passed, 508 s
  PASS  macros       7 of 7 items passed, 648 s
  PASS  rtl          6 of 6 items passed, 720 s
  PASS  parasitics   3 of 3 items passed, 1328 s
  PASS  electrical   13 of 13 items passed, 1328 s
  PASS  corners      11 of 11 items passed, 1335 s
  PASS  slack        36 of 36 items passed, 1335 s
  PASS  crossings    2 of 2 items passed, 1366 s
  PASS  bench        9 of 9 items passed, 1398 s
  PASS  coverage     3 of 3 items passed, 1489 s
  PASS  power        3 of 3 items passed, 2922 s
  PASS  gatesim      12 of 12 items passed, 3617 s
  PASS  ir           2 of 2 items passed, 3983 s
  PASS  routing      6 of 6 items passed, 4137 s
  PASS  drc          3 of 3 items passed, 4350 s
  PASS  mutants      2 of 2 items passed, 4886 s
  PASS  exceptions   3 of 3 items passed, 7544 s
  PASS  clocks       10 of 10 items passed, 7546 s
  PASS  constrained  19 of 19 items passed, 7547 s
  PASS  sdc          20 of 20 items passed, 7556 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared

Top
---

The top's run (``--record``) ran on commit fe9da51 from 11:11 to 14:00 on
2026-12-26 (10,116 s at ``-j 5``) and read the top's final layout of commit
93acf05 (runs/024), with the partitions above::

  SIGNOFF FAIL pms_top (not signed off): 27 passed; failed: ir, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=32112 die_area_um2=3.7456e+05 core_area_um2=3.6912e+05 cell_area_um2=7040.9
    power_mw=771.27 period_ns=0.7076 setup_slack_ns=0.006458 hold_slack_ns=0.009397
    timed_endpoints=41129 exceptions=22 excepted_endpoints=718 die_aspect=1.6

Setup (+6.5 ps) and hold (+9.4 ps) are met at every corner in both modes,
with the partitions timed through their views. DRC, LVS, clocks and the
levels check, which found the bank's PASS of runs/021 and the core's PASS
above on the same GDS and RTL, pass. Two checks fail::

  FAIL  electrical   7 of 13 items passed, 5704 s
          fail slew/func/SS: 2 pins over; worst u_bank3/scan_en 0.3323 ns (at most 0.2429),
            output4960/A 0.3297 ns (at most 0.32)
  FAIL  ir           0 of 2 items passed, 7538 s
          fail drop/VDD: 2.014 % (at most 2), 14.1 mV at u_bank0 (287.928, 679.677)
          fail drop/VSS: 2.0606 % (at most 2), 14.4 mV at u_bank0 (287.928, 679.293)

The record check wrote the top's figures into the run's copy of
``runs/signoff.csv``. They are not committed, because the run failed; the
next passing run records them.

The run's check lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 126 s
  PASS  design       14 of 14 items passed, 126 s
  PASS  structure    7 of 7 items passed, 128 s
  PASS  equiv        6 of 6 items passed, 322 s
  PASS  rtl          6 of 6 items passed, 570 s
  PASS  bench        10 of 10 items passed, 612 s
  N/A   antenna      the kit has no antenna rules
  PASS  gatesim      12 of 12 items passed, 1438 s
  PASS  coverage     3 of 3 items passed, 1715 s
  PASS  crossings    9 of 9 items passed, 1720 s
  PASS  placement    4 of 4 items passed, 1871 s
  PASS  mutants      2 of 2 items passed, 3098 s
  PASS  lvs          7 of 7 items passed, 3630 s
  PASS  grid         7 of 7 items passed, 3949 s
  PASS  power        4 of 4 items passed, 5352 s
  PASS  parasitics   3 of 3 items passed, 5704 s
  FAIL  electrical   7 of 13 items passed, 5704 s
  PASS  slack        36 of 36 items passed, 5708 s
  PASS  corners      11 of 11 items passed, 5711 s
  PASS  macros       11 of 11 items passed, 7095 s
  FAIL  ir           0 of 2 items passed, 7538 s
  PASS  constrained  19 of 19 items passed, 8098 s
  PASS  clocks       16 of 16 items passed, 8098 s
  PASS  exceptions   3 of 3 items passed, 8098 s
  PASS  sdc          21 of 21 items passed, 8099 s
  PASS  routing      6 of 6 items passed, 8923 s
  PASS  drc          3 of 3 items passed, 10116 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared

Acceptance and flat timing on these layouts
-------------------------------------------

``make acceptance`` ran on copies of the three final netlists (the top of
93acf05, MD5 ``4addb758908b6505a56cb8c4ce4ec1bc``) with the testbench of
commit ac8f1ac and passed from both starts::

  run workload from random:1: PASS in 50 s ... lanes=4 read_cycles=8 crc_symbols=6 ... symbol_cycles=4096
  run workload from ones: PASS in 97 s ... lanes=4 read_cycles=8 crc_symbols=6 ... symbol_cycles=4096
  acceptance: PASS

``make acceptance-fault-latency`` on that build failed on ``read_cycles 8,
the limit is 7`` and so passed. ``make acceptance-fault`` was not run on it.

``make flat-timing FLAT_PARASITICS=signoff`` timed these layouts on the
parasitics of the three whole runs (the bank's of runs/021). Hold misses by
1.4 ps at FF in mode ``func`` on three endpoints from ``cmd_valid`` into the
core's skid registers, and every other figure is met (Integration notes,
Flat timing).


Before and after
----------------

=============  ============================  =======================================================
Check          runs/022 (0ef1e50)            This run (93acf05)
=============  ============================  =======================================================
slack          setup -20.7 ps                setup +6.5 ps, hold +9.4 ps
electrical     ``u_bank3/scan_en`` 264.6 ps  ``u_bank3/scan_en`` 332.3 ps, ``output4960/A`` 329.7 ps
ir             2.31% / 2.36%                 2.01% / 2.06%
drc, clocks    pass (stale pending rows)     pass
levels         core not yet passed           pass
checks passed  23                            27
=============  ============================  =======================================================

Not run: a whole run of the top on the layout of commit bf06d16, whose
``scan_en`` pin buffers are ``BUFx16f`` (a timing-only run of it is in
runs/024), and any whole run of the bank, whose layout is unchanged since
runs/021.
