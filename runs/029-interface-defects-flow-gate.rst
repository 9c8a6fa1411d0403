Four interface defects mended, and the flow gate on hold, ECO routing and unrouted nets
========================================================================================

Four rules of the interface failed on the frozen RTL, and the flow gate of
continuous integration could not fail on hold slack, on the ECO stage's
router violations or on unrouted nets. This round mends each at its cause,
adds a test for each defect to the testbench, lays out the core and the top
again, and signs every level off.

The machine was replaced before this round. A rebuild of commit 9a3e09f on
the new machine gave the final DEF checksums of runs/028 at every level
(bank ``45bf9b37``, core ``5182aa9c``, top ``a9ad29ff``), so the flow repeats
here.

RTL
---

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Rule (interface)
     - Cause
     - Mend (commit)
   * - A ``LAST_TONE`` write and a bitswap or SRA header within 4 cycles
       (Where requests meet)
     - The register file refuses the write from ``busy_q``, two registers
       after the line turns pending, which is one to three cycles after the
       command's last beat. The page builder latches ``LAST_TONE`` at build
       start, as early as the cycle after staging, and a write taken reaches
       the core two cycles after its check. A write checked in between was
       taken after the build had latched the old value.
     - A staged command waits three cycles before its build starts, so any
       write that the register file takes is seen by the build. A read
       header waits in the parser meanwhile, so that a read through port 4
       still follows the build (ccdba2f, 392377e).
   * - ``cmd_ready`` low while both staging memories are in use; codes found
       on receipt reject at once (Commands)
     - ``cmd_ready`` was registered from the parser's view, one cycle behind
       the port because of the command skid buffer, so one more beat was
       taken: a third command's header with both memories in use, or a read
       behind a read through port 4 that waits for a build.
     - ``cmd_ready`` is decided on the beats taken at the port. Header
       fields go to registers when the header is taken: a command of one
       beat counts a cycle later, with ``cmd_ready`` low in that cycle, a
       patch beat that ends a command taking a staging memory counts at once,
       and a read lowers ready until it ends (ccdba2f, 16fc656).
   * - ``bearer_ready`` never falls at the full link rate (Bearer link)
     - Each crossbar slice arbitrated round-robin over all five initiators,
       so a build on port 4 took every other request slot of its bank, and
       every slot the bank lost put the framing port behind until its
       credits ran out.
     - Framing ports are served before port 4, round-robin among
       themselves; port 4 is kept out of the priority mask, so the arbiter's
       depth is unchanged (ccdba2f). The interface's row "Two initiators on
       one bank" and the plan's crossbar section state the order.
   * - ``pre_valid`` low from ``t' + 64`` on a cut symbol (Precoder port)
     - With 4/n phases a tone, the sequencer stopped the tone counter at a
       tone boundary once the timer reached 45, so a tone started at 42 to
       45 took its later phases up to 48.
     - A tone starts only if its last phase comes by 45. At 4 lanes the halt
       time is 45 as before, and the bank's netlist is unchanged (ccdba2f).

Tests
-----

The tests were written from the interface's rules by another author than
the mends, in the testbench (``tb/pms_tb.sv``), and run first on the RTL of
commit 2d5b87e, before the mends. Each failed there and passes on the
mended RTL (``signoff run signoff/pms_top.toml --only bench`` and ``make
bench-lanes``):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Test (run)
     - On the RTL of 2d5b87e
     - On the mended RTL
   * - LAST_TONE against commands, headers 24 to 34 cycles after the write's
       setup (``commands``)
     - bitswap headers at 29 and 30 and SRA headers at 28 to 30 cycles: the
       write took effect and L used the old value
     - writes refused up to 27 (bitswap) and 28 (SRA) cycles, taken after,
       with L from the new value
   * - Staging memory monitor, in every run, and three cases at the end of
       ``commands``
     - ``cmd_ready`` high with both memories in use, first at cycles 15,074
       (``workload``), 2,910 (``pilots``), 11,910 (``commands``) and 17,163
       (``registers_and_commands``); the cases at 229,038 (P = 0), 229,181
       (P = 2), 230,368 and 231,556; no reject of the read naming port 7
       within 8 ``pclk`` cycles
     - pass
   * - Bearer link at full rate (``workload``)
     - ``bearer_ready`` low in 96 of 2,561 cycles
     - pass
   * - ``cut_symbols`` at 1, 2 and 4 lanes (``make bench-lanes``)
     - 12 late vectors at 1 lane, 8 at 2 lanes, pass at 4
     - pass at every count

Some of the messages on the RTL of 2d5b87e::

    ERROR cycle 204811: LAST_TONE write of 3000 took effect with a bitswap header taken 29 cycles after its setup, but the command's L was computed with the old value 70 (rejected with code 6, expected rejected with code 5): ...
    ERROR cycle 229038: cmd_ready high in cycle k + 1, with the last beat of a second command (P = 0) taken in cycle k = 229037 while the first builds: ...
    ERROR cycle 231915: no reject event within 8 pclk cycles of a read naming port 7, taken in cycle 231792 behind a read through port 4 that waits for a build: ...
    ERROR cycle 96286: bearer_ready low in 96 of 2561 cycles from cycle 93867 on, at one beat a cycle with every line active: ...
    ERROR cycle 1774: pre_valid at cycle 1774 (pre_tone 23), 66 cycles after the strobe at 1708 that cut symbol 1 after 23 tones: ...

The first mend of the ``LAST_TONE`` rule, the three cycles of waiting alone
(ccdba2f), failed the sweep 18 times: a read through port 4 sent right
behind a command became active before the build started and went first, so
the sweep, which finds a build's end from such a read, read "armed" for
commands that were rejected. Commit 392377e holds the read in the parser
while the head command settles; the six runs then pass.

Flow gate
---------

``scripts/check_flow.py`` held only setup to ``signoff/pending``, counted
router violations in the detailed route's report, which comes before the
ECO stage, and did not look at unrouted nets. Now (commits 27a5bdc and
02abcc9):

* each stage report from the clock tree on gives the worst hold slack at
  each corner (``worst slack min slow``, ``worst slack min fast``), and from
  detailed routing on whether every net is routed (``routed yes``);
* every reroute of the ECO stage writes its router violations, and the
  stage ends with the router's check of the whole routed layout
  (``detailed_route -check_only``, ``reports/5_eco_drc.rpt``), which the gate
  counts on a finished layout;
* the gate holds hold at each corner to the rows ``hold_slow_LEVEL`` and
  ``hold_fast_LEVEL``, fails on unrouted nets unless ``route_LEVEL`` is
  listed, and fails on a report that lacks any of these lines.

It was seen to fail on each bad input, on copies of the top's reports of
this round with one figure changed, and on the real top of commit 02abcc9::

    hold at FF set to -2.58 ps          FAIL pms_top: signoff/pending has no row hold_fast_pms_top
    a check report with 31 violations   FAIL pms_top: signoff/pending has no row drc_pms_top
    routed no                           FAIL pms_top: signoff/pending has no row route_pms_top
    no 5_eco_drc.rpt                    FAIL pms_top: routed, but no router check report build/pms_top/reports/5_eco_drc.rpt
    the report of commit 9a3e09f        FAIL pms_top: 6_final report lacks hold fast, hold slow, routed
    the top of commit 02abcc9           pms_top: reached 6_final, WNS 0.0 ps, TNS 0.0 ps, hold slow 30.1 ps, hold fast -9.8 ps, 0 router violations in 5_eco_drc.rpt
                                        FAIL pms_top: signoff/pending has no row hold_fast_pms_top

The 31 violations come from a copy of the core's ECO database with three
buffers moved 54 um, which ``detailed_route -check_only`` reported as 31
violations and ``design_is_routed`` as not routed (scratch run). The top of
commit 4d68cd3, rebuilt on this machine, reads hold at FF at -2.58 ps, the
miss that the old gate let through.

Layouts
-------

The bank's netlist is unchanged at 4 lanes, and its final DEF keeps its
checksum (``45bf9b37``) through every flow change of this round. The core
and the top were laid out again. Each row is a whole rebuild from the
commit named; the sign-off figures are timing-only runs of the sign-off
command (``--only slack,electrical``) on that layout.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Commit
     - Flow (router's extraction)
     - Sign-off, timing only
   * - 02abcc9
     - core met, hold +8.6 ps at FF; top met setup, hold -9.8 ps at FF on
       ``cmd_valid`` into the core (the new gate fails it)
     - core setup +7.0 ps, hold +3.7 ps; top setup +5.3 ps, hold -1.9 ps at
       FF on ``cmd_valid`` (setup +10.1 ps there)
   * - 8808f39
     - top: delay cells of every threshold voltage for the legs into the
       core; core met, hold +1.5 ps
     - core setup +2.3 ps, hold -3.5 ps at FF in mode shift,
       ``cfg_pilot_seq[217]`` into line 3's ``pilot_q`` of framing port 1
       (the top's run was stopped: its views were about to change)
   * - fcaf1ac
     - flop data pins padded for shift-mode hold on estimates: core setup
       -2.7 ps on ``cmd_data[10]`` into the skid registers
     - core setup +0.9 ps, hold -1.3 ps on the same shift-mode path
   * - 313b1bc
     - the settings inputs' port buffers raised for shift-mode hold on the
       routed layout (50 of 51 changed); ``-all_gains`` in the core's routed
       repair; core met, hold +1.5 ps; top met setup, hold -11.3 ps at FF on
       ``cmd_valid``
     - core setup +3.3 ps, hold +1.7 ps (pass); top setup -0.6 ps on
       ``cmd_last``, hold -4.2 ps on ``cmd_valid`` in both modes, every
       command and bearer leg within 2 ps of both limits
   * - e831008
     - ``-all_gains`` taken out; core met, hold +1.5 ps
     - not run; its views read within 4 ps of those of 313b1bc on
       ``cmd_valid`` and ``cmd_last``, so the routed repair's clock moves were
       not the cause that e831008's message names
   * - cdf90b1
     - ``cmd_valid`` and ``cmd_last`` with -10 ps of minimum input delay in
       the core: core setup -3.8 ps on ``cmd_data[44]`` into ``held[1]``
       through a hold cell
     - not run; reverted (1fc995e)

Command legs into the core
--------------------------

The top's legs from the command and bearer inputs to the core are a port
buffer each, timed between the core's setup constraint at SS and its hold
constraint at FF. At release 1.0 the core's paths from these pins had slack
in hand against its 413 ps budget, and the legs had windows of about 8 to
10 ps at sign-off. The mend of ccdba2f decoded the beat being taken into
``held`` and ``cmd_ready`` in the same cycle, so ``cmd_valid``, ``cmd_last``
and the header bits of ``cmd_data`` reached the budget. The core's timing
views (OpenROAD's extraction) give the setup and hold requirements at the
pin, at the middle of the table:

.. list-table::
   :header-rows: 1

   * - Pin
     - Layout
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``cmd_valid``
     - release 1.0 (runs/028)
     - -81.2, -112.3
     - 160.0, 153.5
   * - ``cmd_valid``
     - e831008
     - -53.9, -104.3
     - 152.4, 145.4
   * - ``cmd_last``
     - release 1.0 (runs/028)
     - -116.7
     - 151.3
   * - ``cmd_last``
     - e831008
     - -62.9
     - 146.0

A setup value nearer zero asks the leg for an earlier arrival. The top's
sign-off on the layouts of 313b1bc read every command and bearer leg within
2 ps of both limits and missed both on ``cmd_valid`` and ``cmd_last``::

    FAIL  slack        33 of 36 items passed, 1462 s
            fail setup/func/SS: -0.000572 ns (at least 0), cmd_last to u_core/cmd_last; 1 of 19867 endpoints miss
            fail hold/func/FF: -0.004181 ns (at least 0), cmd_valid to u_core/cmd_valid; 2 of 19859 endpoints miss
            fail hold/shift/FF: -0.004181 ns (at least 0), cmd_valid to u_core/cmd_valid; 2 of 19994 endpoints miss

Taking hold share into the core (cdf90b1) padded ``held`` behind the decode
and broke the core's own setup, and was reverted. Commit 16fc656 takes the
command data out of the same-cycle decision: the header fields go to
registers when the header is taken, a command of one beat counts one cycle
later with ``cmd_ready`` low in that cycle, and only ``cmd_valid`` and
``cmd_last`` reach ``cmd_ready`` in the cycle a beat is taken, through two
gates.

The settings inputs in mode shift
---------------------------------

The core's settings inputs (``cfg_last_tone``, ``cfg_pilot_seq``,
``stat_addr``) carry a minimum input delay of 25 ps in mode func and none in
mode shift, so the func hold repair leaves their legs short in mode shift.
On the layout of 8808f39 sign-off read hold at -3.5 ps at FF in mode shift
from ``cfg_pilot_seq[217]`` through its port buffer, an ``AO221`` and an
``OR2`` into line 3's ``pilot_q`` of framing port 1, whose data pin is also
reached by paths with no setup to spare. Padding flop data pins on estimates
at the placed and global-route stages (fcaf1ac) left the miss at -1.3 ps and
cost the core 2.7 ps of setup in the router's timing, and was taken out. The
ECO stage now raises the port buffers of the listed inputs on the routed
layout, before the routed repair, to the first delay cell that brings the
leg to the 10 ps margin in mode shift, where mode func keeps 20 ps of setup
through it (``flow/shift_hold_routed.tcl``; 56 of 56 such buffers changed on
the final core). A second extraction without routing in between found the
layout open where the router's patches had been dropped (``RCX-0577``, 32
faults), so the step is timed on the detailed route's parasitics until it
routes its own changes.

Sign-off
--------

The layouts of commit 16fc656 were signed off on a clean checkout of that
commit with a copy of the build folder of the flow run that made them (its
content checks found every stage current). The steps of ``make signoff``
were run one by one, the partitions' and the top's whole runs side by side,
on 2026-12-27 and 28:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Step
     - Result
     - Figures
   * - ``pms_bank``, whole run (23:07 to 23:41)
     - SIGNOFF PASS, 28 checks
     - setup +16.0 ps, hold +13.5 ps, 178.2 mW; testbench 39.7 s
   * - ``pms_core``, whole run (23:14 to 00:40)
     - SIGNOFF FAIL: 27 pass, ``goals`` fails
     - die area 23,007 um2 against at most 23,000; setup +3.0 ps, hold
       +0.46 ps, 38.7 mW; DRC, LVS and IR pass; testbench 38.0 s; the
       timing audit's ``sdc`` check alone took 4,970 s
   * - ``pms_top``, whole run (from 23:41)
     - not finished
     - stopped at the end of the session with 26 checks reported, every one
       passing or not applicable (slack, electrical, gatesim, mutants, LVS
       and the timing audit among them); routing, power, IR, DRC, levels
       and goals had not reported, and ``levels`` would have failed on the
       core's verdict
   * - ``check-final`` at each level, ``check``, ``xcheck``, ``scan-sim``
     - pass
     - SLVT 5.8%, 12.0%, 3.1%; utilization 63.2% and 67.4%; ``pre_``
       registers within 22.2 ps of the mean
   * - ``acceptance`` (297,107 cells: the top, the core and four banks)
     - pass
     - reads 8 cycles, 4,096-cycle symbols, from random seed 1 and all
       ones (the workload now includes the bearer at full rate)
   * - ``flat-timing-signoff``
     - pass
     - func: setup +14.2 ps (SS), hold +23.4 ps (SS), +9.6 ps (FF); shift:
       hold +23.4 ps (SS), +9.6 ps (FF); no endpoint fails

The top's timing-only run (``--only slack,electrical``, 23:12 to 23:39)::

    PASS  electrical   13 of 13 items passed, 1631 s
    PASS  slack        36 of 36 items passed, 1632 s
    figures: period_ns=0.7076 setup_slack_ns=0.010708 hold_slack_ns=0.011477

The core's (23:04 to 23:14)::

    PASS  electrical   13 of 13 items passed, 569 s
    PASS  slack        36 of 36 items passed, 571 s
    figures: period_ns=0.7076 setup_slack_ns=0.003 hold_slack_ns=0.00046

Equivalence of every level's synthesized and final netlist with the RTL
(``make equiv``) and early sign-off of the core's and the top's placed
layouts passed on the same commit.

Not run
-------

* ``make signoff`` as one run: its steps were run one by one, on one
  commit and one build folder, so that the whole runs could go side by side
  within the session. The top's whole run did not end within the session.
* ``make handoff`` on these layouts.
* A rehearsal of continuous integration on a clean clone: its parts were run
  on commit 16fc656 one by one (the testbench, coverage and mutants at the
  core and the top, equivalence, early sign-off of the core and the top,
  the floorplan check, the flow gate on each level, the four-state reset
  check, the scan flush and ``make bench-lanes``), and the flow was rebuilt
  from nothing on this machine.
* A test of the ``LAST_TONE`` rule with a command of no patches, whose L is
  the same at either value (doc/verification.rst, Checks weaker than the
  specification).

The core's die area
-------------------

The core's whole run failed one check::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 23007 (at most 23000)
    SIGNOFF FAIL pms_core (not signed off): 27 passed; failed: goals

The floorplan sizes the core from its synthesized cell area, the growth at
placement and the 64% target. With the mends the core has 62,298
synthesized cells (61,934 before) and 72 um2 more placed cell area, which
rounded the core up by one row of 2.16 um, to 75.17 x 285.12 um (die 79.49 x
289.44 um). Its placed utilization is 63.99%. The outline froze the core at
282.96 um, where placement would be about 64.5%, at the edge of the target's
half point. The miss stands in ``signoff/pending``.

Commit c966537 holds the core's height at 282.96 um. Rebuilt from nothing
(with the bank and the top), the core's die is 79.488 x 287.28 um (22,835
um2), it places at 64.41% against 64% within half a point, and every level
passes the flow gate (core WNS 0, hold +3.8 ps at FF; top WNS 0, hold
+3.2 ps). The core's timing-only sign-off run on it::

    PASS  electrical   13 of 13 items passed, 585 s
    PASS  slack        36 of 36 items passed, 587 s
    figures: period_ns=0.7076 setup_slack_ns=0.012806 hold_slack_ns=0.002789

The top's, on the top rebuilt with that core::

    PASS  electrical   13 of 13 items passed, 1512 s
    PASS  slack        36 of 36 items passed, 1513 s
    figures: period_ns=0.7076 setup_slack_ns=0.008689 hold_slack_ns=0.010352

Equivalence of both final netlists and early sign-off of both placed layouts
passed. These layouts (core ``a5110925``, top ``b86a37a9``) have had no
whole sign-off run, flat timing or project checks on the final layout.
