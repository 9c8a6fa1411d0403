Flat timing closed: the top on views from OpenROAD's extraction, and the test_mode crossing
==========================================================================================

Release 1.0 (runs/027) signed off every level and missed flat timing by
5.9 ps of hold at FF on the core's skid registers behind ``cmd_valid``.
runs/027 traced the miss to the partitions' timing views, written from the
router's extraction, which reads the core's clock insertion about 10 ps
earlier than sign-off's, and built a trial top (trial 2) on views written
from OpenROAD's extraction instead: it met flat timing and the top's own
timing, and failed one electrical item, the slew at the far end of the
``test_mode`` tree's crossing under bank 3. This round makes those views the
default, cures the crossing, and runs ``make signoff`` on the result.

Changes
-------

* Commit 6cd9f06: ``VIEW_PARASITICS`` defaults to ``openroad``, so the
  partitions' timing views (``build/LEVEL/LEVEL_CORNER.lib``) are written
  from OpenROAD's extraction of the final DEF (``flow/view_parasitics.tcl``),
  whose SPEF equals sign-off's byte for byte on the core and the top
  (runs/027). ``VIEW_PARASITICS=router`` builds release 1.0's views.
* Commit 4d68cd3: the top's ECO stage ends with ``split_scan_tree_spans``
  (``flow/scan_tree_span.tcl``): every wire of the trees that the scan
  constants drive (``scan_en``, ``test_mode``) whose far loads lie more than
  200 um from the driver gets a chain of repeaters, each on a row, each hop
  within 150 um, found by a shortest-path search over the 10 um squares that
  rows cross. Only the new cells are placed, the others being locked, and
  only the nets that they cut are routed again. The partitions set no span,
  and their layouts keep their checksums (bank ``45bf9b37``, core
  ``5182aa9c``).

The partitions' layouts are unchanged, so only the top was rebuilt. With
the new views and before the crossing's repeaters it is trial 2 of runs/027
exactly: the rebuild gave trial 2's final DEF checksum (``8bb832b4``).

The test_mode crossing
----------------------

``test_mode``'s port sits on the south edge west of bank 3; the banks'
``test_mode`` pins sit at their south-east corners, and the core's on its
south edge. Bank 3 stands 2.16 um above the core area's lower edge, and no
row lies under it, so the tree that repair builds has one wire from a
``BUFx12f`` at (104.5, 2.2) to a ``BUFx2`` at (470.1, 4.3), 367 um long,
with nothing in between. Sign-off reads the slew at its far end from the
wire's resistance and capacitance alone (the driver's output slew is
33 ps):

.. list-table:: The crossing as sign-off's extraction reads it (SS, mode func)
   :header-rows: 1

   * - Layout
     - Route (um)
     - Resistance
     - Ground / coupling capacitance
     - Slew at the far end
   * - Release 1.0 (``load_slew14102/A``)
     - M4 125, M6 249
     - 5,577 ohm
     - 27.3 / 15.4 fF
     - 306.9 ps
   * - Trial 2 (``load_slew18519/A``)
     - M4 122, M6 252
     - 5,679 ohm
     - 27.2 / 20.7 fF
     - 348.6 ps

The same route, with 5 fF more coupling from its neighbours, moved the slew
by 42 ps across the 320 ps limit. The flow's estimates read such wires
lighter (runs/027): the scan trees' repair, which keeps 20% of each limit
in hand, left this wire as it was. Before the fix, the wire was rerouted alone on copies of the ECO
databases of trials 2 and 4 (scratch runs, not committed) to see whether the
route could carry it; each figure is OpenSTA's slew on OpenROAD's
extraction, which equals sign-off's:

.. list-table:: Trial reroutes of the crossing (scratch; on trial 4's database unless named)
   :header-rows: 1

   * - Trial
     - Route
     - Slew
   * - Trial 4's database as built
     - as the tree's repair left it
     - 322.1 ps (sign-off's timing-only run, runs/027)
   * - One repeater at the midpoint
     - placement moved it 186 um to the far end: no row under bank 3
     - not timed
   * - A rule of double spacing on M2 to M7
     - M2 103, M4 35, M6 238
     - not timed: a third of it on M2, the most resistive layer
   * - A rule of wide wires (M6 and M7 0.16 um, M4 and M5 0.12 um)
     - M2 102, M4 42, M6 231
     - 434.9 ps; the extraction reads the wide wires at the default
       resistance (7,209 ohm)
   * - M2 to M4 closed to global routing along the crossing
     - M6 365
     - 447.8 ps (coupling 36.8 fF)
   * - Both of the above
     - M4 142, M6 233
     - 528.1 ps
   * - Trial 2's database, routed first among the nets, with and without
       timing
     - M6 370 / M6 353
     - 473.9 / 411.6 ps (coupling 35.3 / 30.2 fF)

On M6 the crossing runs beside more neighbours than on M4, and no route of
one wire under bank 3 stayed clear of 320 ps with margin. The repeater
chain takes the wire where rows are: up the west column, east through the
channel between banks 3 and 2, and down the east strip, with five
``BUFx4`` repeaters (log of the ECO stage)::

  scan tree span: load_slew18517 drives 1 loads up to 367.0 um away; 5 repeaters
  scan tree span:   scan_span27848 placed at (469.6, 145.0)
  scan tree span:   scan_span27849 placed at (365.0, 194.9)
  scan tree span:   scan_span27850 placed at (215.0, 194.9)
  scan tree span:   scan_span27851 placed at (105.0, 155.0)
  scan tree span:   scan_span27852 placed at (105.0, 15.1)

On trial 2's ECO database with the chain added, OpenSTA on OpenROAD's
extraction read no pin of the top over 250 ps, and no slew, capacitance or
fanout over its limit at SS or FF in mode func; the top's timing with the
partitions as views stayed as it was (setup +2.08 ps at SS, hold +7.32 ps
at FF in mode func, identical; hold in mode shift at FF +7.50 ps against
+7.58 ps).

The rebuilt top
---------------

Final DEF ``a9ad29ff``: 42,145 cells (cell area 6,352 um2, SLVT 2.7%),
6,708 hold cells (release 1.0: 15,623). The flow's own timing on the
router's extraction meets setup and reads hold at FF at -2.58 ps on
``cmd_valid`` into the core, where the leg's repair chose the cell with the
best of setup against its 25 ps aim and hold (``partition inputs:
u_core/cmd_valid HB1xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, margin -22.6 ->
-2.5 ps (setup 22.7 ps, hold -2.5 ps)``); sign-off's extraction reads that
leg about 20 ps worse for setup and 10 ps better for hold (runs/026,
runs/027).

Before the whole run
--------------------

Two checks ran on the rebuilt top from the worktree's build folder, beside
the partitions' whole runs of the closure run below:

* ``signoff run signoff/pms_top.toml --only slack,electrical -j 4`` (03:58
  to 04:38): electrical PASS (13 of 13 items; worst slew 204.5 ps against
  237.2 ps at ``u_bank3/scan_en``, SS), slack PASS (36 of 36 items;
  setup +1.70 ps, hold +7.45 ps, the figures of trial 2).
* ``make flat-timing FLAT_PARASITICS=openroad FLAT_JOBS=2`` (04:56 to
  05:23)::

    mode   corner  setup_wns_ps  hold_wns_ps  hold_fails  edge_hold_ps  edge_hold_regions
    func   SS      11.4          21.1         0           21.1          u_bank2 > top
    func   FF      -             9.5          0           14.0          top > u_core
    shift  SS      4701.2        21.1         0           21.1          u_bank2 > top
    shift  FF      -             9.5          0           15.1          top > u_core
    flat_timing: PASS

  A first start with three sessions at once (04:39) lost two of them to the
  kernel's out-of-memory killer at about 8.8 GB each, beside the two
  partitions' whole runs and the acceptance build; the sign-off runs were
  not touched, and the restart ran two sessions at once.

A clean build
-------------

A rehearsal of continuous integration on a clean clone of 4d68cd3 (05:24)
failed: the partitions' abstract stamps were made without their
``6_views.spef``. The stage inputs name the views' SPEF through a variable
that the Makefile defined after the stamp rules, which expand their
prerequisites as they are read, so the SPEF was no prerequisite and was
never made; a build folder that already held it, as every one since
runs/027 did, hid this. Commit f9dfdd1 defines the variable first. On the
partial build of the failed rehearsal, ``make abstract-pms_bank
abstract-pms_core`` then made both SPEF files and all six partition views,
each byte for byte the same as the views of the closure run's build folder.
``.ci/run`` on a clean clone of f9dfdd1 with an empty HOME then passed, 16
of 16 steps in 36.6 minutes (06:25 to 07:02), with the whole run of the
top's sign-off beside it, and its flow gave the same three final DEF
checksums (bank ``45bf9b37``, core ``5182aa9c``, top ``a9ad29ff``).

The closure run: make signoff
-----------------------------

``make signoff SIGNOFF_RECORD=1`` ran on a clean clone of commit 4d68cd3
from 03:58:10 to 08:50:16 on 2026-12-27, with a copy of the worktree's build folder,
whose content checks found every stage current (build step 18 s). The
partitions' whole runs took five cores each beside the project's checks,
then the top's eleven, then flat timing on the three runs' parasitics.

``build/signoff/steps/summary.txt``::

  build                    PASS         18 s  2026-12-27 03:58:28
  check-final-pms_bank     PASS        108 s  2026-12-27 04:00:16
  check-final-pms_core     PASS        246 s  2026-12-27 04:04:22
  check-final-pms_top      PASS        233 s  2026-12-27 04:08:15
  check                    PASS         16 s  2026-12-27 04:08:31
  xcheck                   PASS          6 s  2026-12-27 04:08:37
  scan-sim                 PASS        386 s  2026-12-27 04:15:03
  acceptance               PASS       1670 s  2026-12-27 04:42:53
  signoff-pms_bank         PASS       3380 s  2026-12-27 04:54:48
  signoff-pms_core         PASS       7684 s  2026-12-27 06:06:32
  signoff-pms_top          PASS       8573 s  2026-12-27 08:29:25
  flat-timing-signoff      PASS       1251 s  2026-12-27 08:50:16

The three verdicts, each run writing its figures to ``runs/signoff.csv``::

  SIGNOFF PASS pms_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pms_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank's and the core's figures are release 1.0's (setup +15.99 and
+5.72 ps, hold +13.48 and +0.23 ps, 178.02 and 38.44 mW). The top's: setup
+1.70 ps (``cmd_data[5]`` into the core, SS, func), hold +7.45 ps
(``cmd_valid`` into the core, FF), 772.04 mW, IR drop 1.04% (7.3 mV), worst
slew 204.5 ps against 237.2 ps at ``u_bank3/scan_en``, clock skew 72 ps,
port skew 46 ps, levels pass on both partitions' runs of this run. The
acceptance run read 8-cycle reads and aligned vectors from random seed 1
and all ones on the final netlists of all levels (291,384 cells). The
testbench's six runs took 42.1 s (bank), 39.9 s (core) and 42.5 s (top);
the bank's and the top's are over the 40 s budget (doc/verification.rst,
Run times).

Flat timing on the three runs' parasitics (``make flat-timing-signoff``)::

  mode   corner  setup_wns_ps  hold_wns_ps  hold_fails  edge_hold_ps  edge_hold_regions
  func   SS      11.4          21.1         0           21.1          u_bank2 > top
  func   FF      -             9.5          0           14.0          top > u_core
  shift  SS      4701.2        21.1         0           21.1          u_bank2 > top
  shift  FF      -             9.5          0           15.1          top > u_core
  flat_timing: PASS

The figures equal those on OpenROAD's extraction above, to the tenth of a
picosecond.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs/027)
     - This run
   * - Flat hold at FF, func / shift
     - -5.9 ps on 63 endpoints / -2.5 ps on 13
     - +9.5 ps / +9.5 ps, no endpoint fails
   * - Flat setup at SS, func
     - +16.0 ps
     - +11.4 ps
   * - Top's sign-off setup / hold
     - +7.6 / +8.4 ps
     - +1.7 / +7.5 ps
   * - Top's power, IR drop
     - 772.3 mW, 1.04%
     - 772.0 mW, 1.04%
   * - Top's worst slew
     - 306.9 ps against 320 ps (``test_mode`` crossing)
     - 204.5 ps against 237.2 ps (``u_bank3/scan_en``)
   * - Top's hold cells
     - 15,623
     - 6,708
   * - Top's cells, cell area
     - 53,084, 7,128 um2
     - 42,145, 6,352 um2
   * - ``pre_*`` clock arrival from the mean
     - 23.1 ps
     - 16.3 ps
   * - Testbench runs, bank / core / top
     - 41.2 / 39.2 / 37.8 s
     - 42.1 / 39.9 / 42.5 s

The miss of runs/026 and runs/027 is closed by its cause: the top is now
repaired against partition views that read the core's clock insertion as
sign-off does, so its own timing of the command legs and flat timing agree.
The price is setup margin on the same legs, which the flow's extraction
reads about 20 ps better than sign-off's: the top meets setup at sign-off by
+1.7 ps. The hand-off views were not rebuilt on this top, and the core's
views keep the read-back failure of release 1.0 (``signoff/pending``).
