Bank sign-off
=============

The bank's whole sign-off run (``signoff run signoff/pms_bank.toml -j 4
--record``, run from a clean copy of commit 6f49ade) read the bank's final
layout of commit be7746c, the layout of runs/018 r3, and ran from 06:15 to
07:48 on 2026-12-26 (5,336 s on a machine shared with the core's and the
top's runs)::

  SIGNOFF PASS pms_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_lanes=4 bench_read_cycles=8 bench_symbol_cycles=4096 synth_cells=28691
    die_area_um2=65911 core_area_um2=63586 cell_area_um2=6208.8 wire_length_um=7.1474e+05
    power_mw=177.79 period_ns=0.7076 setup_slack_ns=0.009481 hold_slack_ns=0.011268
    timed_endpoints=41974 exceptions=4 excepted_endpoints=0

The run wrote its figures to runs/signoff.csv (the record check is not
applicable in a recording run), and later runs compare with them.

The report's check lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 71 s
  PASS  structure    7 of 7 items passed, 87 s
  PASS  design       14 of 14 items passed, 98 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    2 of 2 items passed, 186 s
  PASS  equiv        6 of 6 items passed, 308 s
  PASS  lvs          7 of 7 items passed, 510 s
  PASS  placement    4 of 4 items passed, 510 s
  PASS  grid         7 of 7 items passed, 811 s
  PASS  routing      6 of 6 items passed, 1421 s
  PASS  macros       7 of 7 items passed, 1910 s
  PASS  electrical   13 of 13 items passed, 1950 s
  PASS  parasitics   3 of 3 items passed, 1952 s
  PASS  bench        9 of 9 items passed, 1953 s
  PASS  slack        36 of 36 items passed, 1955 s
  PASS  corners      11 of 11 items passed, 1955 s
  PASS  power        3 of 3 items passed, 2500 s
  PASS  exceptions   3 of 3 items passed, 2705 s
  PASS  constrained  19 of 19 items passed, 2706 s
  PASS  clocks       10 of 10 items passed, 2706 s
  PASS  sdc          20 of 20 items passed, 2707 s
  PASS  coverage     3 of 3 items passed, 2963 s
  PASS  ir           2 of 2 items passed, 3424 s
  PASS  gatesim      12 of 12 items passed, 3701 s
  PASS  rtl          6 of 6 items passed, 4119 s
  PASS  drc          3 of 3 items passed, 5310 s
  PASS  mutants      2 of 2 items passed, 5336 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared

Two earlier whole runs on the same layout did not pass:

* Run r5 (commit 3dc3f4f, started 04:53): the testbench's new ``resets`` run
  failed on a strobe in the cycle in which ``rst_n`` rises, which the
  interface then defined as ignored (commit 9bad6e1, testbench 37b6e5d), and
  hold in mode ``shift`` missed by 0.9 ps at FF from ``treq_wdata[91]``, which
  commit d0c8bba fixed in the constraints.
* Run r7 (commit d0c8bba, started 05:58, stopped at 06:15): slack passed
  every item, and the check failed only on the pending row for the bank's
  slack, under which nothing failed any more. Commit 6f49ade removed it.

Not covered by this run: flat timing across the levels, and the top, whose
levels check takes this run as the bank's verdict on the same GDS and RTL.
