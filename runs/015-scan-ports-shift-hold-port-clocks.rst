Scan ports, shift-mode hold and precoder register clocks
========================================================

The top's sign-off on the layouts of commit 0e1af24 (run 014) failed on
three faults of the flow, and on the command link's budget:

* Hold in mode ``shift`` was never repaired, because the flow times mode
  ``func`` only, where ``scan_en`` is held at 0 and the top cuts its scan
  ports. Eleven scan inputs of slice 3 missed by up to 23.3 ps at FF.
* Ten slew misses (up to 646 ps against 320 ps) lay on wires of about 375 um
  along the south edge under bank 3. The top's own chains end in the west
  column and the east strip, but the pin placer had put their ports, and
  ``scan_en``, before the chains existed and far from their flops.
* The ``pre_*`` registers were clocked 71 ps ahead of the mean. After the
  clock tree they sat at the mean by the placement's estimate (4.6 ps ahead),
  but the slices' clock through the crowded channel arrives later once
  routed.
* ``cmd_valid`` into the core missed by 30.1 ps, which Mweelrea-PMS timing
  budgets (Core) now covers with a 95 ps allowance in place of 60 ps.

The bank's sign-off (run 012) had two more: slew on the first level of its
``scan_en`` tree, which mode ``func`` holds constant and so hides from
repair, and seven input ports whose buffers setup repair had removed.

Fixes
-----

* After each hold repair in mode ``func`` (tree and global route), the flow
  reads mode ``shift``, lifts the top's cut of the scan ports and puts delay
  cells on the scan inputs that miss, up to four rounds. A first trial used
  the timer's own hold repair in mode ``shift``; it padded functional paths
  against the 10 ns clock and took the bank to -220 ps.
* A second trial left ``scan_en`` free in the flow's constraints altogether.
  The bank then ended at -91 ps, against -37 ps with ``scan_en`` held at 0 in
  the same trial, so the flow keeps mode ``func`` and lifts the constant only
  for design repair (tree, global route and the ECO stage's repair).
* After stitching, the top's own chain ports, ``scan_en`` and ``test_mode``
  move to the south-edge track nearest their flops within the spans that bank
  3 does not cover. A trial that also split the top's chains by column (west
  column and east strip apart) ended at -87 ps against -6 ps without the
  split, and was dropped.
* At global route, each leaf net's ``pre_*`` registers that stand more than
  15 ps ahead of the mean get a buffer of their own, until none does. On the
  built top, 17 buffers took the worst group from 57.8 ps ahead to 9.2 ps.
* Setup repair keeps the nets between input ports and their buffers. Keeping
  the output ports' nets as well cost the bank 14 ps in a trial.
* Thread counts are fixed for each level (bank and core 4, top 8), since
  the router and repair give other layouts at other counts.

Results
-------

Flow at SS after the ECO stage, commit 5ff5bcf, against commit 0e1af24
(run 011):

========  ==============================  ==============================
Level     Commit 0e1af24                  Commit 5ff5bcf
========  ==============================  ==============================
pms_bank  -26.0 ps, TNS -3.68 ns          -33.9 ps, TNS -3.59 ns
pms_core  -30.6 ps, TNS -0.24 ns          -23.7 ps, TNS -0.16 ns
pms_top   -15.1 ps, TNS -71 ps            met; hold -3.2 ps (TNS -4.5 ps)
========  ==============================  ==============================

``make check-final-pms_top`` on the new top::

  pass port-skew-pre_   clk: 526 port registers of 9069 registers, max skew to the mean
                        -18.3 ps (u_aligner.pre_data[58]$_DFF_P_), ...; 0 over the limit of 30.0 ps

Global route left 55 tracks of overflow on 55 gcell edges in the bank and
one in the core and the top, with no edge short of tracks, and detailed
routing ended with no violations at every level. The top's chains end on
no synchronizer's first stage (commit 3945865).

The sign-off command's timing groups on the partitions of commit 5ff5bcf
(``--only slack,electrical,clocks``; the partitions do not change after it):

========  ================================================================
Level     Result
========  ================================================================
pms_bank  electrical pass (the slew on the ``scan_en`` tree and the port
          buffers are mended); clocks pass; slack -26.6 ps at SS,
          ``treq_valid`` to ``u_target.head_wdata[74]``, 306 of 20,690
          endpoints, and -8.5 ps on 8 ``trsp_data`` outputs
pms_core  electrical pass; slack -1.3 ps at SS, ``stat_addr[1]`` to
          ``u_status.underrun_q[24]``, 11 of 40,276 endpoints; clocks had
          not reported after 90 minutes
========  ================================================================

The bank's worst input path ends in a hold cell that input hold repair put
on the register's D pin, which the setup path shares. A trial that moved the
core's ``stat_addr`` budget from 395 to 410 ps left the core's flow at
-44.5 ps, against -23.7 ps, and was dropped.
