Mweelrea-PMS release 1.0
========================

Release 1.0 is commit 32f3fd7. Its figures come from one run of
``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of that commit, from
21:19 on 2026-12-26 to 01:39 on 2026-12-27 (runs/027), with the build
folder restored from the round before; the build step's content checks found
every layout current, and the final DEF of each level kept its checksum
(bank ``45bf9b37``, core ``5182aa9c``, top ``5c40514a``).

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - ``pms_bank``, the sign-off command with its release bars
     - SIGNOFF PASS, 29 checks
     - setup +16.0 ps, hold +13.5 ps, 178.0 mW
   * - ``pms_core``, the same
     - SIGNOFF PASS, 29 checks
     - setup +5.7 ps, hold +0.2 ps, 38.4 mW
   * - ``pms_top``, the same
     - SIGNOFF PASS, 30 checks
     - setup +7.6 ps, hold +8.4 ps (partitions through their views),
       772.3 mW, IR drop 1.04%, DRC and LVS pass, levels pass
   * - Final layout checks of each level (``make check-final``)
     - pass
     - SLVT, utilization, ``pre_*`` clock arrival (23.1 ps against 30 ps)
   * - Floorplan checks, four-state reset check, scan shift through every
       chain
     - pass
     -
   * - Acceptance on the assembled final netlists (``make acceptance``)
     - pass
     - 8-cycle reads, aligned tone vectors, from random seed 1 and all ones
   * - Flat timing on the sign-off command's parasitics
       (``make flat-timing-signoff``)
     - FAIL
     - mode ``func``: setup +16.0 ps and hold +1.8 ps at SS, hold -5.9 ps at
       FF on 63 endpoints; mode ``shift``: hold +4.2 ps at SS, -2.5 ps at FF
       on 13; all misses are the core's skid registers behind ``cmd_valid``

Every level is signed off, with the sign-off command's release bars, and
every project check passes; ``make signoff`` ends in FAIL on flat timing
alone, so the assembled subsystem is not closed at FF.

Views
-----

``make handoff`` writes, for ``pms_bank``, ``pms_core`` and ``pms_top``:
GDS (the top merged with both partitions), a LEF abstract, Liberty of modes
``func`` and ``shift`` at SS, TT and FF, the final netlist with and without
supply pins, SPEF named for each corner, the SDC of each mode, a pin order
table, the port budgets and a manifest; then reads each back
(Integration notes, Hand-off views). ``make handoff`` ran on the release's
layouts (runs/027): every view of the three levels was built and read back,
and the read-back failed only on the core's SS and TT Liberty views, whose
setup at up to seven ``xrsp_*`` inputs is up to 6.29 ps optimistic (see Open
items). The views are built, not committed.

Open items
----------

* Flat timing's hold at FF from ``cmd_valid`` into the core's skid
  registers (figures above; Integration notes, Flat timing). The cause and a
  candidate fix, with its estimated figures, are in runs/027: the
  partitions' views written from OpenROAD's extraction
  (``VIEW_PARASITICS=openroad``), under which a trial top meets the top's
  own timing and flat timing in both modes, not yet judged by a whole run.
* Hand-off read-back of the core's SS and TT views: the router's view
  writer leaves out the ``FAx1`` arc from CON to SN, up to 6.29 ps
  optimistic on seven inputs.
* The sign-off command's timer reads tied-input ``AO32x1`` cells as
  single-input cells (SPICE: -16.8 to +17.9 ps on those arcs).
* The testbench's six runs took 41.2 s in the bank's release run (39.2 s in
  the core's, 37.8 s in the top's) on a shared machine, against a budget of
  40 s.
* The testbench's ``commands`` run fails one sweep check in the four-state
  simulator with its own random draws (Verification, Open failures).
* Every SRAM figure is an estimate: the SRAM views have a typical corner
  only and empty layouts.

Run and not run
---------------

Run: the three levels' whole sign-off runs with the release bars (which
compare each level's figures with ``runs/signoff.csv``), the project's final
layout, floorplan, four-state and scan checks, the acceptance run on the
assembled netlists (without timing annotation, at one corner), flat timing
at SS and FF in both modes, and the hand-off views with their read-back.

Not run: any silicon, any corner beyond SS, TT and FF with the kit's one
extraction corner, SRAM layouts, and timing-annotated gate simulation of the
assembled subsystem.
