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

Times are the wall time of one run of the Verilator build with the project's
options, measured on the shared build machine with up to four runs side by
side. The sum of all runs must stay under 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 12 48 22 18

   * - Run
     - Checks
     - Covers
     - Time
   * - ``workload``
     - Reads from every initiator port to every bank with no contention, which
       must take 8 cycles. The reference model's long case: full-band pages
       on all 16 lines with L from 64 to 32,768, their first commits, the
       flagged sync symbol without a page, five full 4,096-tone data symbols
       compared by CRC (two also tone by tone), rejects of codes 5 and 6, and
       the counters at the end. Prints ``FIGURE symbol_cycles``, ``lanes``
       and ``read_cycles``.
     - R7, R4 (lanes against crossbar traffic), P1
     - 7.2 s
   * - ``pilots``
     - The reference model's short case with a 65-tone band over three
       superframes at the shortest legal strobe gap: every symbol compared by
       CRC, 43 tone by tone, pilot elements of two superframes with pages,
       commits with counts 1 to 256, rejects of codes 1 to 4, 6 and 7, short
       frames, dropped beats, and the registers every 32 strobes.
     - R2, R5 (a command waiting for its own line), P1
     - 8.6 s
   * - ``commands``
     - Rejects of every code on a line with no page, followed by checks that
       ``cmd_ready`` is high, the line is free and both staging memories take
       the next commands. First pages on all lines at the full band. Second
       commands for a line while the first is staged, just armed, flagged, at
       the strobe of its commit, and being built. Port 4 reading two banks in
       quick succession behind a build, in both orders. Arms swept across the
       completion of frame 255 and in the sync symbol. Descriptor and frame
       word reads of frame 255, empty addresses, page words through every
       port. ``LAST_TONE`` writes with and without pages, and a ``rst_n`` at
       the end.
     - R1, R4, R5, R11, P2, P4, P5
     - about 13 s (estimated, see below)
   * - ``resets``
     - ``presetn`` alone with beats offered throughout, ``rst_n`` alone at 64
       cycles with every line sending, both together, a beat, a command and an
       APB read in the first cycle after each reset.
     - R8, R9, R10
     - 0.4 s
   * - ``apb``
     - Register access rules, ``LAST_TONE`` limits, interrupts against
       status and enable, a ``read_done`` event against its W1C write,
       ``presetn`` in each ``pclk`` cycle of a write, ``rst_n`` falling in
       each ``clk`` cycle of a transfer, and transfers during ``rst_n``.
     - R10
     - 1.6 s

The ``commands`` run ends after about 182,000 cycles in the simulator. Its
Verilator time is estimated from that count at the rate of the other runs,
because its last Verilator build still ran into the watchdog.

Open failures
=============

These runs fail and stay in the testbench as listed misses.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Failure
   * - ``pilots``
     - ``CMD_STATUS`` at the end holds a code 3 reject, where the model holds
       the later code 7 reject. The design decides the code only after a
       page build, while the specification finds code 7 as the command is
       received.
   * - ``commands``
     - A second command for line 15 waits 35,370 cycles for ``cmd_ready``
       while only the waiting second command of line 14 holds a staging
       memory. The specification keeps ``cmd_ready`` high until both are in
       use.
   * - ``commands``
     - The arm sweep does not place its beats at the intended offsets. The
       rises of ``cmd_ready`` are not attributed to the builds as the sweep
       assumes, so eight of nine lines complete frame 255 about 1,560 cycles
       before the rise. These lines are still flagged in that superframe,
       while the line at -6 cycles counts for the next one. Whether this is
       the testbench's attribution of the rises or the design's settling is
       not yet decided.

Arms around frame 255
=====================

The arm of a command is not visible at the pins. With both staging memories
in use, ``cmd_ready`` rises when a build ends, so the testbench keeps both
memories full and takes that rise as the arm. The line's only beat of frame
255 is held back, so the frame completes when the beat arrives. The build time
is measured from two rises and the beat is then placed at offsets of -10 to -2
cycles from the predicted rise. The outcome of each line, flagged in this
superframe or in the next, must change once over the offsets, and the
descriptor of frame 255 must carry the decision that the sync symbol showed.

Checks weaker than the specification
====================================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Limitation and reason
   * - Arms at every cycle offset around the settling of frame 255
     - The sweep covers offsets of -10 to -2 cycles between the beat that
       completes the frame and the rise of ``cmd_ready``, because the
       internal delays from the beat to the settling and from the arm to
       ``cmd_ready`` are not specified. Offsets outside that window are only
       seen far from the decision (count 256).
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
