Core sign-off
=============

The core's first whole sign-off run (``signoff run signoff/pms_core.toml
-j 8``) read the final layout of commit 0e1af24. It took 76 minutes on a
machine shared with other runs.

::

  SIGNOFF FAIL pms_core (not signed off): 21 passed; failed: slack, clocks,
  sdc, constrained, exceptions, record; open: mutants

Passed: lock, size, placement, structure, grid, design, macros, equiv,
crossings, lvs, rtl, bench, parasitics, electrical, corners, coverage,
power, drc, gatesim, ir and routing.

===========  =====================================================================
Check        Result
===========  =====================================================================
slack        -7.0 ps at SS, ``stat_addr[1]`` to ``u_status.drop_q[42]``, 5 of
             40,276 endpoints (21 ps in all); hold 9.5 ps
mutants      25 of 30 caught against a bar of 26 (control 17 of 20)
clocks, sdc,  the timing audit (one OpenROAD session a mode) had not finished
constrained,  after 60 minutes, so these four checks could not run and
exceptions    count as failed
record       no runs/signoff.csv row
===========  =====================================================================

The flow's own extraction read -30.6 ps on the ``xreq_valid`` outputs
(runs/011); sign-off's extraction and port treatment meet those and fail
only on the status read address, by 7 ps. The audit's time-out came with
about 22 processes on 15 cores, and the bank's audit of 41,974 endpoints had
taken 25 minutes. The configuration now gives the core and the top a
patience of 3 (180 minutes). The four checks were run again alone
(``--only sdc,exceptions,constrained,clocks``) from 19:32; that run had not
ended when the session closed, so they stay open.

Timing audit
------------

The four checks that had run past their time-out were run again on the
same layout with patience 3 (``--only sdc,exceptions,constrained,clocks
-j 2``, on a checkout of commit 883f7ab with the layout files of 0e1af24).
All four passed every item of their own in 3 hours 35 minutes, on a machine
shared with layout and sign-off runs, and failed only because the pending
list still named them::

  FAIL  exceptions   3 of 4 items passed, 12908 s
        fail pending/*: nothing fails under the pending row pms_core:exceptions: remove the row
  FAIL  clocks       10 of 11 items passed, 12909 s
  FAIL  constrained  19 of 20 items passed, 12910 s
  FAIL  sdc          20 of 21 items passed, 12919 s
  figures: timed_endpoints=86440 exceptions=4 excepted_endpoints=0

The rows are gone from the pending list. Since then the core's command
inputs carry 413 ps in place of 378 ps (runs/015), which the audit has not
read.
