============
Verification
============

The system testbench (``pms_tb``) drives every port of ``pms_top`` and checks
what it sees against the port and register behaviour of Mweelrea-PMS
interface. It runs in Verilator and in the simulator, and each run is selected
by ``+test=NAME``. The testbench needs no DPI and writes no files. It reads the
reference model's cases from ``tests/cases`` and keeps a bench model of its
own for the runs that time commands against frames and symbols.

Testbench runs
==============

.. list-table::
   :header-rows: 1
   :widths: 12 52 20 16

   * - Run
     - Checks
     - Covers
     - Cycles
   * - ``workload``
     - Reads from every initiator port to every bank with no contention, which
       must take 8 cycles. The reference model's long case: full-band pages
       on all 16 lines with L from 64 to 32,768, their first commits, the
       flagged sync symbol without a page, five full 4,096-tone data symbols
       compared by CRC (two also tone by tone), rejects of codes 5 and 6
       with ``CMD_STATUS`` read after each, and the counters at the end.
       Prints ``FIGURE symbol_cycles``, ``lanes`` and ``read_cycles``.
     - R7, R4 (lanes against crossbar traffic), P1
     - 112,000
   * - ``pilots``
     - The reference model's short case with a 65-tone band over three
       superframes at the shortest legal strobe gap: every symbol compared by
       CRC, 43 tone by tone, pilot elements of two superframes with pages,
       commits with counts 1 to 256, one reject of each code but 5 with
       ``CMD_STATUS`` read after each, short frames, dropped beats, and the
       registers every 32 strobes.
     - R2, R5 (a command waiting for its own line), P1
     - 157,000
   * - ``commands``
     - Rejects of every code on a line with no page, followed by checks that
       ``cmd_ready`` is high, the line is free and both staging memories take
       the next commands. First pages on all lines at the full band. Second
       commands for a line while the first is staged, being built, flagged,
       at the strobe of its commit, and between its settle and the sync
       symbol. Port 4 reading two banks in quick succession behind a build,
       in both orders. Arms swept across the settling of frame 255 (see
       below), an arm just before a strobe that closes a short frame 255, an
       arm in the sync symbol after the line's settle, and bitswaps with
       count 256 whose commit superframe has frame 255 complete or short.
       A rejected bitswap followed by a valid command for the same line.
       Descriptor and frame word reads of frame 255, empty addresses, page
       words through every port. ``LAST_TONE`` writes with and without
       pages, and two ``rst_n`` at the end, the second with the first strobe
       as soon as the link is up and descriptors of frames 0 and 1 read back.
     - R1, R4, R5, R11, P2, P4, P5
     - 194,000
   * - ``resets``
     - ``presetn`` alone with beats offered throughout, ``rst_n`` alone at 64
       cycles with every line sending, both together, a beat, a command and an
       APB read in the first cycle after each reset.
     - R8, R9, R10
     - 7,000
   * - ``apb``
     - Register access rules, ``LAST_TONE`` limits, interrupts against
       status and enable, a ``read_done`` event against its W1C write,
       ``presetn`` in each ``pclk`` cycle of a write, ``rst_n`` falling in
       each ``clk`` cycle of a transfer, and transfers during ``rst_n``.
     - R10
     - 35,000

Run times
---------

The five runs must stay under 40 seconds together. Their cycle counts above
do not depend on the machine, but the shared build machine's speed changed by
a factor of two within the hour in which they were measured. The table gives
wall times of the Verilator build (``--binary --timing``, the project's
sources and the kit's cell models), each run alone, in two rounds during the
faster period. Earlier in the same hour the same runs took 61 to 77 seconds
together.

.. list-table::
   :header-rows: 1

   * - Run
     - Round 1 (s)
     - Round 2 (s)
   * - ``workload``
     - 6.2
     - 6.9
   * - ``pilots``
     - 8.7
     - 11.0
   * - ``commands``
     - 12.4
     - 12.4
   * - ``resets``
     - 0.5
     - 0.5
   * - ``apb``
     - 2.1
     - 2.8
   * - Total
     - 29.9
     - 33.6

The Verilator build takes about 5 minutes with four compile jobs.

Rejects in the reference model's cases
======================================

Codes 1, 2, 4 and 7, and code 3 for more than 256 patches, are found as a
command is received. Code 3 for patches out of order, and codes 5 and 6, are
found when the page is built, more than a thousand cycles later. The model
cannot time builds, so the cases keep their rejects in sending order and far
enough apart (the rules are given with the cases in ``tests/cases``).
During a case the testbench enables only the ``reject`` interrupt, and after
each rise of ``apb_irq`` it reads ``CMD_STATUS``, compares it with the next
rejected command of the case's command table, and clears the event. The count
of reject events and ``CMD_STATUS`` at the end are also compared.

Arms around frame 255
=====================

The arm of a command is not visible at the pins. While both staging memories
are in use, ``cmd_ready`` rises when a build ends, after the command has been
armed. The ``commands`` run keeps the engine full with equal commands (three
patches each, every line with a page, the lanes idle) for lines in banks that
change from one command to the next, and counts each rise of ``cmd_ready``
after at least 32 low cycles as the end of the next build in sending order.
Each line's frame 255 is held back to a single beat. The beat is placed from
the previous rise and the previous build time at a wanted offset from the
line's own rise, which is then measured. Build times vary by up to 4 cycles,
and two builds took 150 to 170 cycles longer for no reason seen at the pins, so an
offset that is missed is tried again on the next line. Every measured offset
counts, whether it was wanted or not.

The outcome of each line, seen from the sync symbol's pilot points and the
page of the following data symbols, must be flagged in this superframe for
every offset at or above one threshold and in the next superframe below it,
and each inverted sync symbol must be followed by the new page and L in
exactly data symbol c - 1 of the next superframe (c = 1 and 256). In the run
recorded here, offsets of -155, -7, -4 and -3 cycles counted for the next
superframe and -2, -1, +3 and +152 for this one, so the threshold is found to
the cycle.

A strobe reaches the framing ports 5 cycles after it is given, and a beat
counts from 1 to 8 cycles after it is accepted. A strobe that closes a short
frame 255 therefore settles after the arm if it is given at least 4 cycles
after the beat threshold, and before the arm if at least 5 cycles ahead of
it. Line 7 has no beat in frame 255, and its frame is closed by a strobe
given 2 cycles after the rise of ``cmd_ready`` at its arm. With the beat
threshold at -2 this must flag the line and commit it in the next data
symbol 0. The check fails if the strobe lands between the two bounds, where
the specification does not decide the outcome.

Model counterexamples
=====================

Each counterexample of the commit handshake models (Commit handshake models,
Counterexamples and changes to the specification) has a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Counterexample
     - Run
     - Case
   * - Settle drops a flagged command
     - ``commands``
     - Lines 0 and 1 get bitswaps with c = 256 that are flagged in the sweep
       superframe. In the commit superframe line 0's frame 255 is complete
       long before its strobe and line 1's is short. Both must switch page
       and L in data symbol 255. Line 0's next command, sent before the sync
       symbol and waiting from then on, must be built after that commit: its
       page words 0 and 2 are read back and must hold the bitswap's page
       with the new command's patch. ``cmd_ready`` must be high at the end.
   * - Settle after frame 0 has started
     - ``commands``
     - The beat sweep and the strobe that closes line 7's short frame 255
       just after its arm (c = 1). A frame complete 0, 1 or 2 cycles before
       its strobe is not reached, see below.
   * - Sync control taken at the sync strobe
     - ``commands``
     - As above. Lines armed after their settle, and line 11 armed in the
       sync symbol, must show a plain sync symbol and commit one superframe
       later.
   * - Arm after the settle
     - ``commands``
     - As above.
   * - Next command before the commit strobe
     - ``commands``
     - Second commands while the first is being built (line 14), armed
       (line 15), flagged (line 13), at the strobe of its commit (line 12),
       and between its settle and the sync symbol (line 5). The bench model
       compares the old page up to the commit symbol and the new page from
       it, and line 0's read-back shows the page copy follows the commit.
   * - Frame 0 after reset
     - ``commands``
     - After the last ``rst_n``, the first strobe is given as soon as
       ``bearer_ready`` is high, and every line sends a beat after each of
       two strobes. The descriptors of frames 0 and 1 of lines 0 and 15, which
       held pages before the reset, must read valid bits 0 and has page 0,
       and every beat must be counted in ``DROP_COUNT``.
   * - Late page writes of the armed command
     - ``commands``
     - Partly: line 7's arm comes 2 cycles before the strobe that closes its
       short frame 255, and every tone of its commit symbol must use the new
       page. The lanes are idle during that build, see below.
   * - Writes of a rejected command
     - ``commands``
     - Line 11 gets a bitswap that changes L (code 6) and at once an SRA.
       The SRA's page sets b = 0 on the tone that the rejected bitswap set
       to 1, and the committed page is compared tone by tone.

Open failures
=============

None of the five runs fails. Before the engine kept ``cmd_ready`` high while
one staging memory is free, the ``commands`` run failed: a command's header
took the second staging memory before its patch beats had arrived, so
``cmd_ready`` fell and the patches waited until the other memory was freed.
With that memory held by a command waiting for its line's commit, the link
stayed closed for a superframe (35,102 cycles for line 15's second command),
and read commands were held back with it.

The reject checks of the case runs were seen to fail on the short case as
generated before its rejects were kept apart: ``CMD_STATUS`` named another
command at four reject events, four events were merged into others, and
``CMD_STATUS`` at the end held code 3 of line 6.

Checks weaker than the specification
====================================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Limitation and reason
   * - The settling cycle of frame 255
     - The settle and the arm are not visible at the pins. The sweep places
       the frame's last beat at offsets from the rise of ``cmd_ready`` and
       checks that the outcome changes once. Whether the offsets on either
       side of the threshold are exactly one cycle apart depends on the
       build times and is printed, not checked.
   * - Frame 255 complete 0, 1 or 2 cycles before its strobe
     - A beat counts up to 8 cycles after it is accepted, and the bearer side
       keeps beats 16 cycles clear of every strobe, so this cannot be set up
       from the pins. The nearest cases are a short frame 255 closed by its
       strobe and frames completed by a beat before it.
   * - Arms at every cycle from 3 before to 3 after the strobe that closes frame 255
     - Frame 255 closes at one strobe per superframe and each superframe
       costs about 33,000 cycles, so one strobe offset is run. The outcome
       for other offsets near the strobe is checked only through the beat
       sweep.
   * - Late page writes during a mapping burst
     - The lanes have finished symbol 254 before the sweep's builds, so the
       last page writes do not wait behind lane accesses. That the bank's
       request queue is empty 64 cycles after every strobe is internal and
       not checked.
   * - The commit of line 0's second command
     - It commits two superframes after its first, after the run ends. Its
       build after the first commit is checked by reading its page.
   * - A build's duration
     - Not specified. The wait of a command behind a build is bounded at
       2,500 cycles, one build at 2 cycles a page word and 3 a patch with
       margin.
   * - An event and a W1C write of its ``IRQ_STATUS`` bit in the same cycle
     - The ``clk`` cycle in which an APB write takes effect is not visible at
       the pins. The testbench sweeps a ``read_done`` event across the write
       in steps of 4 cycles and checks that the outcome changes once, from
       cleared to set, so it cannot tell the same-cycle case from a
       neighbouring one.
   * - Port 4 reading two banks in quick succession
     - Only the last word stays in ``READ_DATA0`` to ``READ_DATA3``. Each pair
       is run in both orders, so every bank's response is checked as the last
       one, but not as the first.
   * - A write interrupted by ``rst_n``
     - ``rst_n`` returns every setting to its reset value, so whether the
       write took effect before the reset cannot be seen afterwards. Only the
       end of the transfer within the specified time is checked.
   * - Pilot elements
     - The first superframe's sync symbol maps no pilot, because no line has a
       page before it, so pilot elements are compared in two superframes.
   * - Rejects in the reference model's cases
     - The cases keep rejects apart and in sending order, so a reject found
       on receipt that overtakes one found at a build is not run.
