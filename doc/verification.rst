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
       of 48 to 128 patches on all 16 lines with L from 64 to 32,768, so that
       every line maps many gains at each constellation size, their first
       commits, the
       flagged sync symbol without a page, five full 4,096-tone data symbols
       compared by CRC (two also tone by tone), rejects of codes 5 and 6
       with ``CMD_STATUS`` read after each, and the counters at the end.
       Then the bearer link at full rate (see Bearer link at full rate).
       Prints ``FIGURE symbol_cycles``, ``lanes`` and ``read_cycles``.
     - R7, R4 (lanes against crossbar traffic), P1
     - 96,500
   * - ``pilots``
     - The reference model's short case with a 65-tone band over three
       superframes at the shortest legal strobe gap: every symbol compared by
       CRC, 43 tone by tone, pilot elements of two superframes with pages,
       commits with counts 1 to 256, one reject of each code but 5 with
       ``CMD_STATUS`` read after each, short frames, dropped beats, and the
       registers every 32 strobes.
     - R2, R5 (a command waiting for its own line), P1
     - 118,500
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
       pages, and ``presetn`` while every line maps, after which settings and
       ``LINE_ACTIVE`` must read unchanged. Two ``rst_n`` at the end: the first
       in mid-traffic, with a full-band symbol in mapping, a build, a port 4
       read waiting behind it, beats offered on every line and an APB read in
       flight, after which no event may be set, every register must read its
       reset value and line 3's next command must find no page and write zero
       entries around its patch (page words 0 to 2 read back); the second with
       the first strobe as soon as the link is up and descriptors of frames 0
       and 1 read back.
       Line 2 has L = 201, and its frame 254 of one beat is mapped in full,
       reading zeros beyond the valid bits. Before the last reset, line 1
       gets a command whose build copies the page that its lane is mapping,
       with reads of that page through port 1 during the build and of the
       built page through port 4 after it. Line 9's first page has L = 301
       (five beats and three frame words a symbol), and 52 reads of it
       through port 1 to bank 2, one a symbol at offsets of 12 to 24 cycles
       after the loop's first beat, meet every entry of the line's word
       queue. At the end, ``LAST_TONE`` writes against bitswap and SRA
       headers (see LAST_TONE against commands) and the cases of Staging
       memories.
     - R1, R4, R5, R8, R10, R11, P2, P4, P5
     - 232,200
   * - ``resets``
     - Both resets from the start state at their minimum lengths, ``rst_n``
       for 64 ``clk`` cycles and ``presetn`` for 4 ``pclk`` cycles. Then
       ``presetn`` alone with beats offered throughout, ``rst_n`` alone at 64
       cycles with every line sending, both together, a beat, a command and an
       APB read in the first cycle after each reset, a read whose setup phase
       is in the first ``pclk`` cycle in which ``presetn`` is high, and a
       strobe in the cycle in which ``rst_n`` rises, which must be ignored
       (no vector, and ``SYMBOL`` still at the sync symbol 16 cycles after the
       rise), so that a strobe 112 cycles after the rise, within 128 cycles
       of the ignored one, must start data symbol 0. A strobe in either of
       the next two cycles must also start data symbol 0. Each data symbol 0
       is cut by a second strobe, with the first vectors checked at the
       precoder port and ``SYMBOL`` read after the second. Then, with
       ``LAST_TONE`` at 64, strobes that rise 127, 128 and 129 cycles after the
       last accepted one, and strobes held high for 6 and for 200 cycles, with
       every symbol checked at the precoder port and ``SYMBOL`` read at the
       end.
     - R8, R9, R10
     - 8,700
   * - ``apb``
     - Register access rules, ``LAST_TONE`` limits, interrupts against
       status and enable, a ``read_done`` event against its W1C write,
       ``presetn`` in each ``pclk`` cycle of a write, ``rst_n`` falling in
       each ``clk`` cycle of a transfer, reads set up 0 to 6 ``pclk`` cycles
       after ``rst_n`` rises (``apb_pslverr`` is allowed only for those that
       start within 4 ``pclk`` cycles, that is 40 ns, of the rise), both
       resets at their minimum lengths in each ``pclk`` cycle of a write,
       after which every setting must read its reset value, and transfers
       during ``rst_n``.
     - R10
     - 37,000
   * - ``registers_and_commands``
     - Every register address read after reset, with the aliases of each
       register that differ in one of address bits 8 to 11, and writes to
       three aliases refused. ``apb_irq`` in every ``pclk`` cycle of
       ``presetn`` and after it. 256 + 13l dropped beats on line l. A command
       of 257 patches rejected with code 3 within 3,000 cycles, once with
       nothing held and once behind a command that waits for the same line.
       Descriptors of frames without a page on every line. Then, with
       ``LAST_TONE`` at 64, two superframes of commits with counts 1, 2 and
       3 on every line: the first with frame 255 complete, the second with
       frame 255 short on the even lines and on line 13 (count 1), and line 1
       emptied to L = 0 after a short frame of one beat of two. Line 8's short
       frame 255 (count 3) is closed by a strobe an odd number of cycles after
       the rise of ``cmd_ready`` that ends its build, with both staging
       memories in use. Between the superframes, frames 6 to 8 are short on
       every line of banks 2 and 3 at once. The ``commit`` event is read at
       the strobes of data symbols 0 to 3, and in data symbol 0 of the second
       commits the descriptors of line 1's frames 0 and 1 are read back.
       Read commands of page words 0, 511 and each power
       of two of a built page, descriptors after short and full frames, the
       counters of every line, and reads of both halves of both pages of
       every line. Then ``rst_n``, and read commands swept across the strobes
       (see below) while every line must map 0.
     - R1, R4, R7, R8, R10, R11
     - 113,000

Run times
---------

The six runs must stay under 40 seconds together, counted as the processor
time that Verilator reports for each run (the sign-off command's
``rtl_simulation_s``). The simulated time of each run does not depend on the
machine, but the machine's speed does. On the shared build machine it ran at
8 to 13.8 us of simulated time a second during the measurements below, with a
load of 17 to 32 on its 15 cores.

The table gives each run's simulated time with the testbench of commit
a679df5 (before) and of commit 37b6e5d (after). Between them the RTL changed
only in the load enable of the bank request queue's write data, which moves
no run's end.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (us)
     - After (us)
   * - ``workload``
     - 82
     - 66
   * - ``pilots``
     - 111
     - 84
   * - ``commands``
     - 141
     - 139
   * - ``resets``
     - 6.0
     - 6.2
   * - ``apb``
     - 25
     - 26
   * - ``registers_and_commands``
     - 85
     - 80
   * - Total
     - 450
     - 401

The reset tests and the stimuli for the mutant survivors added about 4 us to
``commands``, 4 us to ``apb``, 1 us to ``registers_and_commands`` and 0.3 us to
``resets``. These changes took more out, and no check was dropped:

* The case player sends the case's commands in order as ``cmd_ready`` allows
  while the strobes keep to the case's gaps, as the cases' rules allow (System
  testbench cases, Running a case), so strobe 1 no longer waits until the
  first pages of all 16 lines are built (about 22,000 cycles in each case
  run), and a period no longer stretches while a command waits for a staging
  memory.
* An APB transfer that follows another starts its setup phase at the edge
  that ended the other, one ``pclk`` cycle earlier than before.
* The ``commands`` run reads frames and pages while the sync symbol of the
  sweep is mapped, instead of waiting for its end first, and then reads the
  descriptors of frame 255.
* The register checks of the case runs take gaps of 320 cycles instead of
  600, which two register reads fit.
* ``registers_and_commands`` drops its beats on lines 1 to 14 while the
  register map is read, since the map reads the drop counts of lines 0 and 15
  alone.

``signoff run signoff/pms_top.toml --only bench`` and ``--only
lock,design,bench`` on commit 37b6e5d, and the same bench check of the core
and of the bank, one after the other in ten minutes, with the machine at a
load of 24 to 32::

    top, bench:               PASS  bench   10 of 10 items passed, 127 s   rtl_simulation_s=37.671
    top, lock,design,bench:   PASS  design  14 of 14 items passed, 14 s
                              PASS  bench   10 of 10 items passed, 121 s   rtl_simulation_s=37.099
    core, bench:              PASS  bench   9 of 9 items passed, 127 s     rtl_simulation_s=44.635
                              note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    bank, bench:              PASS  bench   9 of 9 items passed, 207 s     rtl_simulation_s=40.602
                              note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

These ran on a copy of the commit, where ``lock`` is not applicable, and
``--only lock`` in the project passes (2 of 2 items). The testbench of commit
a679df5 gave ``the runs took 47 s in all`` (``rtl_simulation_s=47.185``) in
the same command half an hour earlier, at a load of about 20. The six runs
are within 40 seconds when the machine simulates 10.0 us a second or more on
average, as in the top's two measurements (10.6 and 10.8 us/s), and over it
at the 9.0 and 9.9 us/s of the core's and the bank's (44.6 and 40.6 seconds).
The limit therefore stays missed on a loaded machine, by up to 4.6 seconds in
these measurements.

The Verilator build takes about 2 minutes with four compile jobs.

In the release 1.0 run (runs/027), with two sign-off runs and the acceptance
build sharing the machine, the bench check read ``rtl_simulation_s`` of
41.2 s in the bank's run (``the runs took 41 s in all``), 39.2 s in the
core's and 37.8 s in the top's. The bank's is over the 40 s budget by 1.2 s,
and stays a listed miss.

In the run of ``make signoff`` of runs/028 (the same RTL and testbench),
with the partitions' two whole runs, the project's checks and a timing-only
sign-off run sharing the machine, the bench check read 42.1 s in the bank's
run, 39.9 s in the core's and 42.5 s in the top's (``the runs took 42 s in
all``). The bank's and the top's are over the 40 s budget, by 2.1 and
2.5 s, and stay listed misses.

In the whole runs of runs/029 (the testbench and RTL of commit 16fc656),
side by side on a shared machine, the bench check read
``rtl_simulation_s=39.703`` in the bank's run and ``37.963`` in the core's,
within the 40 s budget.

In the whole runs of runs/030 (the same testbench and RTL), the bench check
read ``rtl_simulation_s`` of 38.1 s in the bank's run, 33.7 s in the core's
and 33.9 s in the top's, within the 40 s budget.

The tests of Staging memories, LAST_TONE against commands and Bearer link at
full rate add 27.2 us of simulated time (427.6 us in all), 25.2 us of it in
``commands`` (22 us for the ``LAST_TONE`` sweep) and 1.9 us in ``workload``,
about 7% more processor time (runs/029). On the RTL of runs/029, at a load
of about 1, the bench check read ``rtl_simulation_s=26.796``. At the 10 us
a second of a loaded machine the six runs would take about 43 seconds, over
the 40-second limit by about 3 seconds, and the limit stays a listed miss
there.

Runs at 1 and 2 lanes
---------------------

The sign-off command builds the design at the planned 4 lanes only. The run
``cut_symbols``, outside the six, gives 17 strobes with gaps of 128 to 143
cycles on a band of 121 tones, so that every strobe cuts the symbol before it
at each phase of the vector grid. Every vector must come in its cycle of
``t + 99 + 4/n`` onward with the right tone and ``pre_data`` 0 (no line has a
page), each tone due before ``t' + 64`` must be delivered, and ``pre_valid``
must stay low from ``t' + 64`` until the next symbol's first vector. ``make
bench-lanes`` builds the testbench with ``PMS_LANES`` at 1, 2 and 4 and runs
``cut_symbols`` in the four-state simulator. It fails on a non-zero exit, a
missing ``BENCH PASS`` or ``FIGURE lanes`` line, or any error. Each run takes
under a second, and continuous integration runs it. It passes at 1, 2 and 4
lanes (runs/029).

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
Each line's frame 255 is held back to its last beat (line 2, with L = 201,
gets its first three beats during the hold). The beat is placed from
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
of the run record Testbench inputs away from the clock edge, offsets of -155,
-7, -4, -3 and -2 cycles counted for the next superframe and -1, +3 and +152
for this one, so the threshold is found to the cycle at -1.

A strobe reaches the framing ports 5 cycles after it is given, and a beat
counts from 1 to 8 cycles after it is accepted. A strobe that closes a short
frame 255 therefore settles after the arm if it is given at least 4 cycles
after the beat threshold, and before the arm if at least 5 cycles ahead of
it. Line 7 has no beat in frame 255, and its frame is closed by a strobe
given 3 cycles after the rise of ``cmd_ready`` at its arm. With the beat
threshold at -1 this must flag the line and commit it in the next data
symbol 0. The check fails if the strobe lands between the two bounds, where
the specification does not decide the outcome.

Staging memories
================

A standing monitor follows the command link. A bitswap or SRA that passes
the checks made on receipt takes a staging memory from the cycle after its
last beat. An armed command has written its 512 page words through the
engine's one crossbar port, so its memory is certainly in use until at least
512 cycles after its build could start. A build can start no earlier than
the command's header, than the start of the build before it (commands are
built in arrival order), and than the completion of the line's previous
command. An armed command completes no earlier than the strobe of data
symbol c - 1 after a sync symbol that follows its build. A command that is
expected to be rejected at its build counts only while it waits, since the
reject can come at once. The expected outcome is given by the bench model or
the case's command table. While two commands certainly hold the memories,
``cmd_ready`` must be low. A command whose header was taken must not find
``cmd_ready`` low for 16 cycles before its last patch beat. The monitor
reports the first three of each and counts the rest.

At the end of ``commands``, each case after its own ``rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Check
   * - Second command while the first builds
     - An SRA for line 4, then at once an SRA for line 5 with P = 0 and
       with P = 2, whose last beat is taken in cycle k. A read (P = 0) or an
       SRA (P = 2) offered from k + 1 must find ``cmd_ready`` low for 32
       cycles.
   * - Command waiting for its line
     - A bitswap for line 4 that is armed and never committed (no strobes),
       and an SRA for line 4 that waits for it. Once ``cmd_ready`` rises at
       the end of the first build, a read, and a bitswap for line 8 with P = 0
       and with P = 1 whose header follows the read's. ``cmd_ready`` must be
       low for 32 cycles after the bitswap's last beat.
   * - Read naming port 7
     - A bitswap for line 4 being built, a read through port 4, and a read
       naming port 7 right behind it. With only the ``reject`` interrupt
       enabled, ``apb_irq`` must rise within 8 ``pclk`` cycles of the second
       read's acceptance, and ``CMD_STATUS`` must read code 7 for line 9.

LAST_TONE against commands
==========================

A line without a page and one patch of b = 15 on tones 0 to 4095 give
L = 14 (``LAST_TONE`` + 1), which is 42,014 at ``LAST_TONE`` 3000 and 28,014
at 2000. A bitswap of this kind is rejected with code 5 at 3000 and with code
6 at 2000, and an SRA is rejected with code 5 at 3000 and armed at 2000, so
the command's outcome shows which ``LAST_TONE`` its L was computed with.

The end of ``commands`` sweeps the header from 24 to 34 ``clk`` cycles after
the cycle in which the write's setup phase begins, once for bitswaps, which
alternate the write between 3000 and 2000, and once for SRAs, which always
write 3000 over 2000. A read through port 4 behind each command is answered
after the build, and ``IRQ_STATUS`` and ``CMD_STATUS`` then give the outcome.
The write must end with ``apb_pslverr`` and leave ``LAST_TONE`` unchanged, or
end normally with the new value, and the command's outcome must follow the
value that ``LAST_TONE`` reads. An SRA that is armed keeps its line pending
for a superframe, so ``rst_n`` follows it. The run prints which offsets were
refused.

Bearer link at full rate
========================

After the long case every line holds a full-band page (L from 64 to 32,768),
and the end of ``workload`` gives 20 strobes 128 cycles apart, so that every
symbol is cut and the lanes read their pages all the time. Meanwhile the
bearer sends one line's frame after another, from line 0, at one beat a
cycle across the strobes, and a bitswap with no patch copies line 0's page.
``bearer_ready`` must stay high in every cycle of the 2,561.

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

Bank faults that the runs do not show
=====================================

The mutants check of the table bank draws single faults in its logic. With
the checks above it catches 30 of 30 faults drawn over all modules and 16 of
20 in control logic. With the short frames on banks 2 and 3 and the read
sweeps of ``registers_and_commands``, ``signoff run signoff/pms_bank.toml
--only mutants`` on the RTL before the crossbar's port registers were
clocked from the tree gave the same 30 of 30 and 16 of 20. On the current
RTL, with the testbench of commit bcdcdf8, the check caught 29 of 30 and 18
of 20 (run record Testbench inputs away from the clock edge). Its survivors
are the first two faults below and bit 61 of the target's response data held
high in the branch of response 2 (fault 23 of the draw), which also survived
the bank's whole run with the testbench before and has no reason given yet.
The four below, from the earlier draws, survive every run. For the first
three, reasoning from the specification and the RTL finds no input sequence
at the subsystem's ports that changes an output. This has not been proved.
The fourth does change behaviour, and no run reaches it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Reason
   * - Bit 4 of the bank's symbol index inverted at its increment
       (``pms_bank_sequencer``)
     - The faulty index visits the data symbol numbers in another order. At
       every strobe its bit 0 equals that of the right index, and it reaches
       256 after exactly 256 increments, as a count over three superframes
       from the reset value shows. Only bit 0 (frame buffer) and bit 8 (sync
       symbol) leave the sequencer, so the lanes read the same buffers and
       the sync symbol falls on the same strobe.
   * - The push term of a frame queue entry's load held high
       (``pms_word_queue`` in a lane's frame fetch)
     - The first empty entry then loads the read data in every cycle, not
       only at a push. The lane masks every window bit past the frame's
       valid bits, and the prefetch has loaded each word that holds a valid
       bit before the lane reaches it, so an empty entry never reaches the
       mapped data. Line 2's short frame 254 in the ``commands`` run reads
       past its valid bits and passes with this fault.
   * - The request valid term of the request queue's entry load held high
       (``pms_bank_target``)
     - The tail entry then also loads the port's write data in cycles
       without a request. The crossbar slice sends a request only against a
       bank credit, so the bank holds at most four requests (the head and
       three entries) and the tail entry is always empty. A request that is
       later pushed into it loads it again.
   * - Entry 3 of the request queue taken as the tail in every cycle
       (``pms_bank_target``)
     - A request waiting in entry 3 is overwritten when another arrives. This
       needs two requests waiting behind the head, or one waiting through two
       blocked cycles, so requests must reach the bank faster than one a
       cycle while a lane holds the head's memory. The ``commands`` run
       builds line 1's page while its lane maps the page that the build
       copies, and reads that page through port 1 meanwhile, but the build
       slows down as its reads wait and the queue does not fill. Traffic
       that would fill it, the copy together with full-rate frame writes of
       long frames to the same bank, is not run.

Top and core faults that the runs do not show
=============================================

The ``registers_and_commands`` run was first added for faults that the
mutants check of the top and of the core drew and that survived the other
five runs. Three stimuli were then added for the top's survivors, each from
what the specification lets the pins show:

* Frames 6 to 8 of the second superframe are short on every line of banks 2
  and 3. At each of their strobes the four framing ports write a descriptor
  to both banks in the same cycles, lines 9 and 14 (L = 65, one beat of two)
  after a close word, so framing port 2 has two requests waiting in slice 3.
  A slice that then ignores the second of them stops the port's writes to
  bank 3, and line 14 maps the wrong frames.
* After a last ``rst_n`` no line has a page. Reads of line 6's page 0 are
  swept from 16 to 79 cycles after a strobe, across the start of mapping,
  and nothing else uses that memory, so the largest ``READ_LATENCY`` must be
  8. A lane that fetches the page of a line without one delays such a read
  to 10 cycles.
* The long case's pages have 48 to 128 patches in place of 8 to 24. Before,
  line 13's page held no gain whose products carry into bit 2 of the upper
  half of the lane's final adder, so a carry lost there changed no CRC.

Reads through port 3 to bank 2 are then swept from 40 cycles before to 7
after a strobe. One of them takes the port's bus to bank 2 in the cycle in
which line 11's descriptor of a frame without a page would leave, so the
descriptor waits a cycle. A descriptor that gains its has-page bit while it
waits makes the lane map line 11's old page 0, where 0 is expected. These
reads may wait behind the descriptor writes, so their latency is not checked.

The figures below come from ``signoff run signoff/pms_top.toml --only
mutants`` and ``signoff run signoff/pms_core.toml --only mutants`` with this
testbench, on the RTL before the crossbar's port registers were clocked from
the tree (see Open failures for the RTL after it). Both draws are those of
the checks before.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Bar
   * - Top
     - all modules
     - 24 of 30
     - 27 of 30
     - 26
   * - Top
     - control logic
     - 15 of 20
     - 15 of 20
     - 14
   * - Core
     - all modules
     - 24 of 30
     - 25 of 30
     - 26
   * - Core
     - control logic
     - 17 of 20
     - 17 of 20
     - 14

The top's new catches are slice 3's buffer count of port 2 with bit 1 held
at 0, line 6's page fetch with has page held high, and the carry term of bit
2 of line 13's prefix adder held at 0. The core's new catch is the has-page
bit of line 11's waiting descriptor held high. With these the core still
missed its bar by one fault.

For the core's survivors, the ``commands`` run then got a sweep of reads
across a line's frame words. Line 9's first page has L = 301, so each of its
frames takes five beats and three frame words, two of them before the last
beat. After the commits of the first superframe, 52 read commands of line 9's
active page go through port 1 to bank 2, one in each symbol, sent 12 to 24
cycles after the symbol loop's first beat. The offsets repeat every 13
symbols, and because 13 and 4 have no common factor, each offset meets line
9's frames in all four positions of its four-entry frame word queue. A read
takes port 1's bus to bank 2 for one cycle, so in some of these symbols one
of line 9's frame words waits behind it. The bench model checks every tone
that line 9 maps, and the data of the last read is compared with the page.
The loop's symbols are cut after 92 tones, so of line 9's three frame words
only the first reaches a checked tone, and the data of the other 51 reads is
not compared.
The sweep fills symbols in which the run waited for symbol 240 before, so the
run's cycle count is unchanged (141 us of simulated time).

``signoff run signoff/pms_core.toml --only mutants`` on the frozen RTL of
commit 0e1af24 with this testbench, in the same draw, gave the figures below.
The figures before the sweep are those of the core's sign-off in runs/013.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the sweep
     - After the sweep
     - Bar
   * - all modules
     - 25 of 30
     - 26 of 30
     - 26
   * - control logic
     - 17 of 20
     - 18 of 20
     - 14

Both new catches fail the ``commands`` run. One is the test enable of the
clock gate of entry 2 of line 9's frame word queue held high. The entry then
loads in every cycle, so while its word waits behind a read it takes the
word of the next chunk, and line 9 maps the wrong tones. The other, in the
control draw, is port 1's credit count adding a returned credit in a cycle
in which it also issues, without counting the issue. Without a fault the six
runs took 37.6 and 36.1 seconds in the check's two rounds (``commands`` 10.6
and 11.1 seconds), against 40.2 and 38.9 seconds in the check of runs/013 on
the same machine. The bench checks of the core, the top and the bank that
followed, on a busier machine, took 44, 46 and 48 seconds, over the
40-second limit. The machine's speed varies by more than the difference.

Current draws
-------------

The RTL of commit 21aebdc draws other faults than the RTL before it, because
the crossbar's port registers and input buffers changed. ``signoff run
signoff/pms_core.toml --only mutants`` and the same for ``pms_top`` were run
with the testbench of commit a679df5 (before) and of commit 37b6e5d (after),
which adds the stimuli below, the reset tests and the shorter runs. Commit
5e6483a, with the stimuli alone, gave the same figures. Between before and
after, commit 4396c64 changed the load enable of the bank request queue's
write data. That replaces one fault of the top's draw of all modules: the
reasoned survivor in bank 2's head load gives way to a framing port's tail
mask, which the runs catch. The core's draws are the same in both runs, and
so is the top's control draw. With the testbench of a679df5 on the RTL of
commit 4396c64, the top's check caught 28 of 30 and 16 of 20 (survivors 4
and 24, and 100, 101, 105 and 109 in the control draw), so on the same RTL
the new stimuli add the two control catches.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Bar
   * - Core
     - all modules
     - 26 of 30
     - 27 of 30
     - 26
   * - Core
     - control logic
     - 18 of 20
     - 19 of 20
     - 14
   * - Top
     - all modules
     - 27 of 30
     - 28 of 30
     - 26
   * - Top
     - control logic
     - 16 of 20
     - 18 of 20
     - 14

With the testbench of commit bcdcdf8, whose inputs reach the pins away from
the clock edge (see Gate-level runs), the same draws gave the same figures
and survivors, 27 of 30 and 19 of 20 for the core and 28 of 30 and 18 of 20
for the top (run record Testbench inputs away from the clock edge).

The stimuli, each from what the pins show:

* Line 1 has two beats a frame (L = 65) before it is emptied to L = 0 with
  count 2, and its frame 0 gets one beat. The strobe that closes that short
  frame also starts the first frame of L = 0, so the framing port queues two
  descriptors in one cycle, and both wait a cycle behind frame 0's partial
  word. Both descriptors are read back in data symbol 0: frame 0 with 64
  valid bits and the old page, frame 1 with 0 valid bits and the new page,
  both with the has-page bit. Before, line 1's frame 0 got no beat, so its
  descriptor left at once and the count never held two for a cycle, and the
  descriptors were read only in data symbol 8, after frames 2 to 7 had
  overwritten those of frames 0 and 1. That is why the fault in the count of
  two descriptors survived. The descriptors read back agree with the
  specification, so this is no design fault.
* Line 15 has two beats a frame (L = 65) in the superframe in which frames 6
  to 8 are short on banks 2 and 3, so each of its short frames leaves a
  partial word.
* Line 13 (count 1) has a short frame 255 in the second superframe, so its
  commit is applied by the strobe that closes frame 255 and not by the
  settle before it.
* Line 8's short frame 255 (count 3) is closed by a strobe an odd number of
  cycles after the rise of ``cmd_ready`` that ends its build, with both
  staging memories in use, so the cycles from the arm to the settle are
  known.

The faults below survived the runs before. Those marked as caught fail
``registers_and_commands`` now. Those marked as reasoned still survive, and
for them reasoning from the specification and the RTL finds no input
sequence at the subsystem's ports that changes an output outside what the
specification allows. This has not been proved.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault
     - Status
     - Reason
   * - Line 8's stored count less one with bit 2 inverted at the register
       output (core, all modules)
     - caught
     - The register's own hold path reads the inverted bit, so the bit
       toggles in every cycle after the arm, and the count taken when a short
       frame 255 settles is right or wrong by the parity of the cycles from
       the arm to the settle. ``registers_and_commands`` now closes line 8's
       short frame 255 at an odd number of cycles from the rise of
       ``cmd_ready`` at its arm, where the count is wrong and line 8 commits
       in data symbol 6 instead of 2. The other parity needs another
       superframe (about 33,000 cycles) and is not run.
   * - The descriptor count after two descriptors in one cycle (line 1, core
       control logic)
     - caught
     - See the first stimulus above.
   * - ``sel_close`` of line 15 with ``!sel_desc`` inverted (top control
       logic)
     - caught
     - A partial word is then never sent, the line's descriptor waits behind
       it for ever, and line 15 maps stale frames. Caught by line 15's short
       frames of one beat of two.
   * - ``count_one`` of line 13 compared with 0 instead of 1 (top control
       logic)
     - caught
     - A count of 1 then never commits at the strobe that closes a short
       frame 255. Caught by line 13's short frame 255.
   * - The descriptor count left compared with 2 with its bit 0 held at 0
       (line 11, core, all modules)
     - reasoned
     - The count left only differs when it is 3, and the descriptor queue
       holds two entries.
   * - A framing port's descriptor pop ignored in the count left (line 11,
       core, all modules)
     - reasoned
     - The second entry is loaded with the current descriptor of the frame
       being filled in every cycle in which the queue holds one, so a
       descriptor kept in place of the new one differs from it only when a
       descriptor leaves in the cycle of the close that pushes the next one.
       Descriptors are pushed at a strobe or by a beat that completes a frame,
       at least 16 cycles apart, and one leaves within a few cycles of its
       push unless its port's bus to the bank is held that long, which no
       legal traffic does (reads hold a port's bus for one cycle).
   * - The close word's data register loaded in every cycle (line 5, core
       control logic)
     - reasoned
     - The register takes the line's last even beat, which changes only with
       the next frame's first beat. The bearer rule keeps that beat 16
       cycles clear of the strobe, and the partial word leaves one or two
       cycles after the close (one more behind a read of the same port and
       bank), so it always carries the right data.
   * - A descriptor blocked by a frame word of either buffer (line 5, top
       control logic)
     - reasoned
     - The word queue holds a word of the other buffer only once the next
       frame's first beat has arrived, at least 16 cycles after the strobe,
       and the descriptor ahead of it has left by then, as above.
   * - A framing port's low half of a frame word loaded on every beat (line
       4, top, all modules)
     - reasoned
     - The low half is read only at an odd chunk or at the close of a frame
       with an odd chunk count, and an even chunk has always loaded it just
       before.
   * - The ``presetn`` reset of the first stage of the interrupt synchronizer
       lost (top, all modules)
     - reasoned
     - The second stage is still reset, so ``apb_irq`` is low during
       ``presetn``. After ``presetn`` rises, ``apb_irq`` follows the
       interrupt state one ``pclk`` cycle earlier, which the 4-cycle limit
       allows.
   * - Bank 2's head write data loaded whenever the head is free (top, all
       modules, before commit 4396c64)
     - reasoned
     - The head's write data is used only while the head holds a request. A
       free head with no request loads data that no write uses, and the next
       request loads it again before it is issued. Commit 4396c64 made this
       the design's own load enable.
   * - Port 1's rule that reads go to one bank at a time weakened
       (outstanding count bit 0 at the core, outstanding bank bit 1 at the
       top's control draw)
     - reasoned
     - Ports 0 to 3 read only for read commands, and the engine sends the
       next one after the last has answered, so no port 0 to 3 has two
       reads in flight.

Of the faults that the runs before did not show, the bank's entry gate enable
is no longer drawn: the slice's entries take the tree's clock since commit
21aebdc.

Gate-level runs
===============

The sign-off command runs the testbench on each level's synthesized and
final netlists, with the other levels as RTL, from three two-state random
start states and from all ones. The RTL assertions stay off until their
domain's reset has been high for 16 cycles and has fallen, because the reset
synchronizer and pipeline start with random bits that can give short reset
pulses in the first seven cycles. In the bank's whole sign-off run of
runs/012 all runs passed on both netlists. The netlists are simulated
without delays. Only the acceptance run below holds all the routed netlists
together.

The testbench sets its inputs in processes resumed at edges of ``clk`` and
``pclk``, and the design's pins follow them one time step (1 ps) later. No
input changes in the time step of a clock edge, so the design takes a value
set at one edge at the next edge in every simulator, and a routed netlist
takes it at the same edge as the RTL, although its flip-flops are clocked
through the clock tree. The cycle count and the monitors of the strobes, the
beats, ``cmd_ready`` and the precoder port run in the clock process, in the
time step of each rising edge of ``clk`` but ahead of it. They read the pins
as the design takes them at that edge and the outputs as the design holds
them up to it, and every process resumed by the edge sees the same cycle
count and the monitors' state after the edge.

The delay is one time step and not more because processes resumed by
``pclk`` also set inputs of the ``clk`` domain (a read command that follows an
APB access, for example), some of them 57 ps ahead of a ``clk`` edge. A
longer delay would move such an input past that edge, or lose a one-cycle
pulse altogether. A trial with 100 ps lost read commands in this way.

Before this change the inputs changed in the time step of the edge at which
they were set, and the outcome depended on the simulator's order of
processes. Verilator let the RTL take ``sym_strobe`` at that edge but the
handshake inputs (``bearer_valid``, ``cmd_valid``) at the next, while the
monitors saw all of them at that edge. The beat sweep of Arms around frame
255 therefore counted each beat one cycle before the design took it, and
found the threshold at -2 where the design's is -1. The four-state simulator
took every input at the next edge, and there the driving processes saw the
cycle count before its increment. The run record Testbench inputs away from
the clock edge gives the runs before and after the change.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - Four-state simulator, before
     - Four-state simulator, after
   * - ``workload``, ``pilots``, ``apb``
     - pass
     - pass
   * - ``resets``
     - fails 10 strobe-gap checks by one cycle
     - pass
   * - ``commands``
     - fails 5 sweep-offset checks
     - fails 1 check, see Open failures
   * - ``registers_and_commands``
     - passes, but line 8's short frame 255 closes an even number of cycles
       (17,052) after its arm
     - pass, line 8's frame 255 closes 16,607 cycles after its arm

In Verilator all six runs pass before and after. Every run simulates the
same time as before (26 us to 139 us), and the testbench's lines in the logs
of ``workload`` and ``pilots`` are unchanged.

The sign-off command runs the RTL from zeros. The ``resets`` run, whose
first resets are at their minimum lengths, was also run by hand with this
testbench in Verilator from random start states (``+verilator+rand+reset+2``
with seeds 2 and 3) and from all ones, and in the four-state simulator from X
and from two random start states of the design (seeds 2 and 3). It passed in
each.

Acceptance on the routed netlist
================================

The work is accepted when the testbench shows the 8-cycle read and aligned
tone vectors on the routed netlist. ``make acceptance`` builds ``pms_tb``
against the final netlists of all three levels together. The netlist of
``pms_top`` instantiates ``u_core`` and ``u_bank0`` to ``u_bank3``, which
resolve to the final netlists of ``pms_core`` and ``pms_bank``. No RTL module
is compiled, and only the RTL package is read, for the constants that the
testbench imports. The step also runs in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Source in the run
   * - ``pms_top``, ``pms_core``, ``pms_bank``
     - ``build/LEVEL/6_final.v`` (``ACCEPT_SRC``), 297,200 cells in all with
       the four banks in the run below, less the fill and tap cells, which
       have no pins
   * - Standard cells
     - Models derived when the run starts from the PDK's TT Liberty files of
       RVT, LVT and SLVT (each cell's function, flip-flops as plain
       ``always`` blocks). The Liberty gives the clock gates no function, so
       ``ICGx1`` is taken from the platform's Verilog model with its latch
       primitive
   * - ``fakeram_256x128``, ``fakeram_256x64``
     - The testbench's behavioural models (``tb/models``), whose ports are
       compared with the macros' LEF pins before the build
   * - Testbench
     - ``tb/pms_tb.sv`` with its package and include (``ACCEPT_TB``), copied
       into the run's folder when it starts

The simulator is Verilator, as in the sign-off command's bench, in one flat
build with the options of the gate-level runs (``--x-initial unique``,
``--x-assign unique``). The platform's own Verilog cell models were tried
first. A flat build with them had not finished elaborating after 26 minutes
at 6.5 GB, and a build with each partition as a block of its own
(``--hierarchical``) took 44 minutes, and its workload run had not printed
the read figure after 21 minutes, where the flat build with the Liberty
models reached its first tone vector in 57 s. Both were dropped.

The testbench's pins follow its inputs one time step after they are set
(see Gate-level runs), so the netlist takes every input at the edge that the
testbench's model assumes, although its flip-flops are clocked through the
clock tree. With the testbench before that change the netlist took each
input one edge later than the RTL in Verilator, and every tone vector left
one cycle behind the schedule (run record Acceptance on the routed netlist).

The script can wrap the netlist's top in a ``pms_top`` that delays ``clk``
and ``pclk`` (``ACCEPT_CLOCK_SKEW``, in ns). With this testbench the delay
must stay at 0, because clocks that trail the pins by more than one time step
make the netlist take every input one edge early. The one run with 50 ps, on
the testbench before the change, lost the read from port 3 to bank 3 (no
``read_done`` event, then ``READ_LATENCY`` 0). A command that a process
resumed by ``pclk`` sets less than the delay ahead of a ``clk`` edge is
withdrawn at that edge before the delayed clock reaches the netlist, which is
the likely cause. A trial of the testbench's pin delay at 100 ps lost reads
in the same way.

The run is ``workload`` (``ACCEPT_TESTS``), once from a two-state random
start (``+verilator+rand+reset+2``, seed 1) and once from all ones
(``ACCEPT_STARTS``). Its reads from each of the five initiator ports to each
of the four banks, with nothing else on the crossbar, must each take exactly
8 cycles. Its long case then delivers five full 4,096-tone symbols on all 16
lines. Every 512-bit vector must leave the precoder port in its scheduled
cycle, all five symbols are compared by CRC and two of them tone by tone with
the reference model. The check passes only when the testbench ends with
``BENCH PASS`` and no error, the simulator exits with 0, and the figures
below are printed and hold. A missing netlist or model, a build error, a
run past its time limit (``ACCEPT_BUILD_TIMEOUT``, ``ACCEPT_RUN_TIMEOUT``)
and a missing figure each fail the check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
   * - ``read_cycles``
     - at most 8 (the specification's read target)
   * - ``symbol_cycles``
     - 4,096 x p - (p - 1) with p = 4 / ``lanes``, and at most 16,384 line-tone
       cycles with ``lanes``
   * - symbols compared by CRC
     - at least one

The run does not cover:

* Timing. The specify blocks are ignored and no SDF is read, so every cell
  has zero delay and no corner applies. The TT Liberty gives only the cells'
  functions. Setup and hold are left to the sign-off command and to the flat
  timing of the assembled subsystem.
* Four states. Verilator has two, so an unknown is a random value and an X
  that would reach an output is not seen.
* The runs other than ``workload`` (``pilots``, ``commands``, ``resets``,
  ``apb`` and ``registers_and_commands``), scan (``scan_en`` and
  ``test_mode`` stay low), and start states other than the two above.
* The SRAM macros, which run as the testbench's models.

``make acceptance-fault`` builds the same run with the buffer that drives
``pre_data[5]`` (a bit of line 0's word) made an inverter in the netlist of
the top, and passes only when the run fails on line 0.
``make acceptance-fault-latency`` runs the last build again with a read
limit of 7 cycles, and passes only when it fails on ``read_cycles``.

Results
-------

The figures come from the run of the run record Testbench inputs away from
the clock edge, with the testbench of commit bcdcdf8 and no clock delay, on
copies of these final netlists:

.. list-table::
   :header-rows: 1

   * - Level
     - Written
     - MD5 of ``6_final.v``
   * - ``pms_top``
     - 05:32 on 2026-12-26
     - ``20c40905161a9975106fc21b7e49e8cc``
   * - ``pms_core``
     - 05:16 on 2026-12-26
     - ``6011348dec6fc807d4552f3f3a72cd0d``
   * - ``pms_bank``
     - 04:14 on 2026-12-26
     - ``bbf84834b89be008fdc0a63c4debc9f6``

.. list-table::
   :header-rows: 1

   * - Item
     - Random start, seed 1
     - All ones
   * - ``read_cycles`` (20 reads, each checked at 8)
     - 8
     - 8
   * - First tone vector after the strobe
     - 100 cycles, every vector in its scheduled cycle
     - 100 cycles, every vector in its scheduled cycle
   * - Symbols compared by CRC, delivered whole, cut
     - 6, 7, 258
     - 6, 7, 258
   * - ``symbol_cycles``
     - 4,096
     - 4,096
   * - Verdict
     - pass
     - pass
   * - Cycles run
     - 93,273
     - 93,273
   * - Run time
     - 145 s
     - 91 s

The build took 1,863 s (1,400 s of it compiling with 3 jobs) at 6.7 GB peak,
summed over its processes. Each run's simulator took about 20 MB.

The acceptance check passes on these netlists, so the 8-cycle read and the
aligned tone vectors are shown on the routed netlists of all three levels
together. ``make acceptance-fault-latency`` on this build failed on
``read_cycles 8, the limit is 7`` and so passed (61 s). ``make
acceptance-fault`` built the same netlists with an inverter in place of the
buffer that drives ``pre_data[5]`` (2,040 s with 2 jobs) and failed on line
0's CRC and tone words from the first checked symbol on, and so passed.

The same check ran again on the rebuilt top (runs/025): ``pms_top`` of
commit 93acf05 (``6_final.v`` MD5 ``4addb758908b6505a56cb8c4ce4ec1bc``)
with the core and banks above, and the testbench of commit ac8f1ac. It
passed from both starts with the same figures (reads in 8 cycles, the first
tone vector 100 cycles after its strobe, 93,273 cycles, 6 symbols compared
by CRC). The build took 1,491 s at 7.1 GB with 3 jobs, and the runs 50 s and
97 s. ``make acceptance-fault-latency`` on that build failed on
``read_cycles 8, the limit is 7`` and so passed. ``make acceptance-fault``
was not run on it.

It ran again on the layouts of runs/026 (``make acceptance`` from commit
3adc0ab at 18:48 on 2026-12-26): ``pms_top`` of commit cf37c15 (``6_final.v``
MD5 ``ca6e291abe37b0d5d7402eb99cf23413``), ``pms_bank`` of 69d8834
(``7a262410f5b1b00663d424085804665f``) and the core above
(``6011348dec6fc807d4552f3f3a72cd0d``), 302,323 cells. It passed from both
starts: reads in 8 cycles, 93,273 cycles, 6 symbols compared by CRC, in
79 s and 63 s after a build of 1,435 s (6.9 GB, 4 jobs). ``make
acceptance-fault-latency`` on that build failed on ``read_cycles 8, the
limit is 7`` and so passed. ``make acceptance-fault`` was not run on it.

Open failures
=============

The ``commands`` run fails in the four-state simulator with the run's own
seed (run record Testbench inputs away from the clock edge)::

    ERROR cycle 172116: strobe trial at offset 3 is not clear of the beat threshold 1, so the rule does not decide it

``$urandom`` gives other values there than in Verilator, so the pages and
with them the build times differ. The sweep of Arms around frame 255 places
each beat from the build before it, and with these builds it measured -158,
-155, -4, -4 and -2 cycles for the next superframe and +1, +149 and +149 for
this one. No beat landed at -1 or 0, so the threshold is only known to lie
between -1 and +1. With ``+seed=2`` and ``+seed=4`` the run passes there and
finds the threshold at -1, as Verilator does with the run's own seed. The
sweep is as sensitive in Verilator. With ``+seed=2`` and ``+seed=5`` it
passes at -1, with ``+seed=3`` it leaves the threshold between -1 and 0, and
with ``+seed=4`` it measures nothing between -2 and +149. The check then
takes +149 as the threshold and fails line 7, whose strobe at +3 in fact
settles after the arm, as it must with the threshold at -1. The check does
not tell a threshold found to the cycle from a wider bracket, and the
placement from the build before misses offsets whenever the builds of
neighbouring lines differ. Both stay open.

In one mutants check of the top on the RTL after the crossbar's port
registers were clocked from the tree, run while the testbench's new checks
were still being added, the ``commands`` run failed with no fault. Which
testbench files that run compiled was not recorded. The
sweep of arms around frame 255 placed the frame's last beat at -7, -3 and
+1 cycles from the rise of ``cmd_ready`` but at none of -2 and -1, so it
found the beat threshold only between -3 and +1, and the strobe that closes
line 7's short frame 255 at +2 was not clear of it::

    info: smallest offset of the frame's last beat from the rise whose arm counts for this superframe: 1
    ERROR cycle 177242: strobe trial at offset 2 is not clear of the beat threshold 1, so the rule does not decide it

On the committed RTL and testbench of the same change the failure did not
recur: ``signoff run signoff/pms_top.toml --only mutants`` caught 27 of 30
(2 more proved equivalent) and 16 of 20 in the control draw, and the whole
run of runs/014 passed bench and mutants. The sweep's placement of beats
from the build times of the lines before stays the weak point, see Arms
around frame 255.

None of the six runs fails on the RTL before that change. Before the engine kept ``cmd_ready`` high while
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
   * - A strobe in the cycle in which ``rst_n`` rises
     - The symbol monitor's own strobe rule would accept it, so the monitor
       does not judge that one cycle. The ``resets`` run checks the outcome
       through ``SYMBOL`` and the vectors at the precoder port instead.
   * - Rejects in the reference model's cases
     - The cases keep rejects apart and in sending order, so a reject found
       on receipt that overtakes one found at a build is not run.
   * - The count taken when a short frame 255 settles
     - One distance from the arm is run: line 8's frame 255 closes an odd
       number of cycles after the rise of ``cmd_ready`` at its arm. Another
       distance needs another superframe of about 33,000 cycles.
   * - A frame's partial word or descriptor that waits at its framing port
     - Reads hold a port's bus to a bank for one cycle, and nothing else
       from the pins holds it for long, so a partial word or a descriptor
       that waits until the next frame's first beat is not run (see the
       reasoned faults under Current draws).
   * - ``LAST_TONE`` write against a command without patches
     - With no page L is 0 at either value, and with a page the write is
       always refused, so a command with P = 0 cannot show which value its L
       used. Only P = 1 is run.
   * - Offsets of the ``LAST_TONE`` sweep
     - The cycle in which the register file takes the write is not visible
       at the pins, and it moves with the phase of ``pclk`` against ``clk``.
       The sweep counts from the start of the setup phase. Refusals end at
       27 cycles for bitswaps and 28 for SRAs (runs/029), so at least four
       offsets lie on each side of the window. One line and one pair of
       values are run.
   * - Staging memories in use
     - The monitor works from lower bounds (a 512-cycle build, a commit no
       earlier than the strobe of data symbol c - 1 after a sync symbol), so
       a memory held longer than the bound is not checked after it. A
       command expected to be rejected at its build, or sent without an
       expected outcome, counts only while it waits.
   * - A wait for a staging memory in the middle of a command
     - A wait shorter than 16 cycles is not reported.
   * - Reject of a read naming port 7 at once
     - Seen through ``apb_irq``, which may follow ``IRQ_STATUS`` 4 ``pclk``
       cycles late, against a bound of 8 ``pclk`` cycles, so a reject up to
       about 50 ``clk`` cycles late passes.
   * - ``bearer_ready`` at the full link rate
     - One case: frames of lines 0 to 4 in turn across 20 strobes, beside
       one bitswap without patches for line 0. The build's end is not
       visible at the pins, and a slower build could outlast the 2,561
       cycles. The beats do not keep clear of the strobes, so the frames are
       not compared.
   * - Runs at 1 and 2 lanes
     - Only ``cut_symbols`` runs there, with no page on any line, so tone
       words other than 0 are not compared at 1 and 2 lanes.
