==================
Mweelrea-PMS plan
==================

Mweelrea-PMS frames and maps one vectored group of 16 VDSL2 lines in ASAP7 at
1,413.12 MHz (707.6 ps), 40 times the 17a sample clock. Bytes for each line
arrive on the bearer link, are cut into data frames and written into per-line
frame buffers. At each symbol strobe the mapper lanes read every line's frame
and its bits-and-gains page, trellis-code and map each tone, and deliver one
512-bit tone vector to the precoder. A reconfiguration engine applies bitswap
and seamless rate adaptation commands by building a line's shadow page and
committing page and frame length on the same symbol. Port and register
behaviour is specified in Mweelrea-PMS interface; this document is the
implementation specification, with its floorplan and clocking.

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - Subsystem top
     - ``pms_top``
     - 1
     - none
   * - Framer core partition
     - ``pms_core``
     - ``u_core``
     - 2 x 256x64 (staging)
   * - Table bank partition
     - ``pms_bank``
     - ``u_bank0`` to ``u_bank3``
     - 24 x 256x128 each

The sizing parameter is ``LANES`` (n) in ``pms_pkg``: 1, 2 or 4. A value of 3
cannot divide the four slots of a bank and stops elaboration. SRAMs, clock
gates and synchronizers are instantiated only through ``pms_sram_256x128``,
``pms_sram_256x64``, ``pms_clock_gate`` and ``pms_sync``.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk``
     - clock
     - 707.6 ps in mode ``func``, 10 ns in ``shift``; the only clock of every partition
   * - ``pclk``
     - clock
     - 10 ns in both modes, asynchronous; APB bridge in the top only
   * - ``func``
     - mode
     - ``scan_en`` = ``test_mode`` = 0
   * - ``shift``
     - mode
     - ``scan_en`` = ``test_mode`` = 1, both clocks at 100 MHz

Uncertainty is 21 ps for setup and 8 ps for hold in both modes. Every
flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has
an asynchronous one. ``rst_n`` is synchronized in the top by ``pms_sync`` and
sent to the core and the four banks through register pipelines of equal depth
(3 registers after the synchronizer) on the partition port ``rst`` (active
high). Each partition registers ``rst`` once more before use. The core's ready
outputs use the unregistered ``rst`` and its delayed copies, so they fall one
cycle before the logic enters reset and rise one cycle after it leaves.
``presetn`` is synchronized into ``pclk`` by ``pms_sync``. With ``test_mode``
high, the synchronized resets are replaced by the pins.

Every clock gate's functional enable includes the local reset, so a
synchronous reset reaches registers behind a closed gate. Clock gates take
``scan_en`` on their test enable.

Strobe distribution
-------------------

``sym_strobe`` is registered at the top's port and sent through a pipeline of
3 more registers to the ``strobe`` port of the core and of every bank, so a
strobe given in cycle t is high on every partition's ``strobe`` port in cycle
t + 4. Each partition registers it once more, applies the 128-cycle rule of
Mweelrea-PMS interface (Frames and symbols) with its own counter, and keeps
its own symbol index. All partitions leave reset in the same cycle and see the
same strobes, so their indices agree.

Line, bank, slot and port
=========================

Line l lives in bank l/4, slot l%4, and is framed by framing port l%4. Framing
port p therefore writes one line in each bank, on its request bus to that
bank's slice. Lane outputs of bank b carry lines 4b to 4b + 3, which are bits
128b + 127 to 128b of ``pre_data``.

Memories
========

.. list-table::
   :header-rows: 1

   * - Memory
     - Per
     - Index in bank
     - Contents
   * - Page SRAM 256x128
     - 4 a line
     - 4s + 2p + h
     - page p of slot s, half h: tones 2048h to 2048h + 2047, eight entries a word
   * - Frame buffer SRAM 256x128
     - 2 a line
     - 16 + 2s + k
     - frame buffer k of slot s, one data frame of up to 32,768 bits
   * - Staging SRAM 256x64
     - 2 in the core
     -
     - patch list of one command, one patch a word

Frame f of a line is written to frame buffer f mod 2. The kit's SRAM models
OR a new word into the old one, so the project's simulation models overwrite.
The kit's SRAM views have a typical timing view only (clock to output 218 ps,
setup and hold 50 ps), so sign-off derates them by 10% and every SRAM output
is registered in the channel beside it. ``rd_out`` is unknown in a cycle after
one without ``ce_in``, so data is captured only in the cycle after a read.

Each bank also holds two descriptors per slot, one per frame buffer: valid
bits (16), page, has page, sync invert and pilot bit, written by the framing
port after the frame's last word.

Crossbar
========

Initiator ports 0 to 3 are the framing ports and port 4 is the engine. Every
port reads and writes, 128 bits each way, with the address format of
Mweelrea-PMS interface (Crossbar addresses).

Request side
------------

Each initiator port drives one request bus to each of the four slices
(``xreq_*[p*4+b]``): valid, write, 14-bit address, 128-bit data. The slice
holds a 2-entry input buffer for each initiator and returns a credit pulse
(``xreq_credit``) when it frees an entry, so an initiator sends only with a
credit in hand and starts with 2. The slice serves the four framing ports'
buffers in round-robin order and port 4's buffer only when none of them
requests, bypassing an empty buffer, and loads its request register, which
adds the initiator's number as the 3-bit tag. It sends only while it holds one
of the bank's 4 credits, which the bank returns (``treq_credit``) when a
request leaves its request queue.

Response side
-------------

Each bank returns tagged responses to its slice, which registers them and
sends them on to the core (``xrsp_*[b]``). Responses have no backpressure. The
core steers each to the response register of the port named by its tag. An
initiator port issues a read to a bank only when it has no read outstanding at
another bank, so two slices never answer one port in the same cycle. Writes
get no response.

Read latency
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed
   * - 0
     - port request register
     - core, edge facing the slice
   * - 1
     - slice request register after arbitration
     - top, beside the bank's west edge
   * - 2
     - bank port input register
     - bank, west edge
   * - 3
     - channel request register, after lane and crossbar arbitration
     - bank, in the SRAM's channel
   * - 4
     - SRAM captures the address
     - bank
   * - 5
     - channel read register
     - bank, channel
   * - 6
     - bank port output register
     - bank, west edge
   * - 7
     - slice response register
     - top, beside the bank
   * - 8
     - port response register
     - core, edge facing the slice

Every bank has the same 8 edges, so the latency does not depend on the bank.
Descriptor and empty-region reads are delayed inside the bank to the same
edge 6. Every request, descriptor accesses included, passes through the
bank's request queue (4 entries) in order, and only an empty queue is
bypassed. A request that loses its SRAM to a lane waits there.

Framing ports
=============

The ingress takes bearer beats into a skid buffer and routes each to framing
port ``bearer_line % 4``. A framing port packs each of its four lines' bits
into a 128-bit word, writes each full word to the line's frame buffer, and
after the frame's last word writes its descriptor. Beats follow the rules of
Mweelrea-PMS interface (Bearer link, Frames and symbols). At the strobe that
closes a frame, a frame that is not complete has its partial word and its
descriptor written then. Every crossbar request in flight at a strobe,
closing writes included, takes effect in its bank before the lanes start 64
cycles later.

Each framing port keeps, per line, L, the active page, whether the line has a
page, and the commit state: armed, flagged, the new L and page, the commit
count and the frames counted since the flag. The sync control (invert and
pilot bit) is settled in the cycle that frame 255 becomes complete or is closed
by its strobe, and the descriptor written afterwards carries it. If a command
is armed then, it becomes flagged and invert is 1. Otherwise invert is 0, and
a command already flagged stays flagged until its commit report. The pilot bit
is ``PILOT_SEQ[l]`` bit (superframe count mod 16). An arm in the settling
cycle or later counts for the next superframe. From the flag, the port counts
frame starts, including frame 0's start at the strobe that closes frame 255,
so that a commit count of 1 always commits in data symbol 0. At the start of
frame c - 1, the new L and page take effect, and that frame's descriptor
carries the new page. At the strobe that closes that frame the port reports
the commit to the engine, which takes no decision of its own and releases the
line's next command at that report. A line with L = 0 completes each frame as
it starts, after any new L has taken effect at that start. After reset, frame
0 of a line with L = 0 completes as reset ends and its descriptor is written
then.

Superframe counter
------------------

The core's counter holds the symbol index (0 to 256) and the superframe count
(16 bits), steps at each accepted strobe, and resets to index 256 and count 0.

Engine
======

The engine takes command beats, checks the header and, for bitswap and SRA,
writes the patches into a free staging SRAM (the two are used alternately). It
keeps the staged commands in arrival order. The oldest is built when its line
has no uncommitted command:

1. For each of the 512 words of the active page, in order, it reads the word
   through port 4 from the line's bank (or uses zeros if the line has no
   page), applies the patches that cover its eight tones, adds their bits
   taken for tones up to ``LAST_TONE`` to the new L, checks the patch order,
   and writes the word to the other page. Reads are pipelined, all to one
   bank, with no more reads in flight than free entries for the writes that
   follow them.
2. It then rejects the command (codes of Mweelrea-PMS interface, Commands) or,
   once its last page write has left port 4, arms the line at its framing port
   with the new L, page and commit count.
3. The staging SRAM is freed either way.

Read commands are carried out by the named port as soon as it is free (port 4
after any build). The port measures the round trip from its request register
to its response register.

Status read port
----------------

The core serves the top's register file on ``stat_addr`` and ``stat_data``:
``stat_data`` holds the register at the address given two cycles before.
Addresses: 0 ``LINE_ACTIVE``, 1 ``LINE_PENDING``, 2 ``SYMBOL``, 3
``READ_LATENCY``, 4 ``CMD_STATUS``, 8 to 11 ``READ_DATA0`` to 3, 16 + l
``LINE_BITS[l]``, 32 + l ``DROP_COUNT[l]``, 48 + l ``UNDERRUN_COUNT[l]``;
others read 0. ``event_pulse`` bits 0 to 4 pulse for one cycle on the events
commit, reject, read_done, underrun and overrun. ``cfg_busy`` is high while
any line has a page or an uncommitted command.

Table bank
==========

The bank's crossbar target registers each request at the west edge, decodes
it, and queues it. Lanes have priority on every SRAM. Page and frame buffer
accesses go to the SRAM's channel request register, descriptor accesses to the
descriptor registers. Read data returns through the channel read register and
the bank port output register.

Mapper lanes
------------

With n lanes, phase j (0 to 4/n - 1) of each tone is taken by lane k for slot
j*n + k, so each lane serves 4/n lines in turn, and the trellis state is kept
per line. At each accepted strobe the bank takes ``cfg_last_tone`` and, 64
cycles later, every lane reads its lines' descriptors for the symbol's frame
buffer and starts. Page words and frame words are fetched ahead into small
buffers, so that the lane never stalls. The lane's pipeline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - tone entry select (b, g) from the page word, bits taken for all eight entries
   * - 2
     - frame bit offset and bits remaining, updated by the bits taken
   * - 3
     - bit extraction from the current and next frame words, zeros beyond the valid bits
   * - 4
     - trellis parity and state, coded word, I and Q split
   * - 5
     - I and Q levels, or the pilot point on the sync symbol
   * - 6
     - level and gain registered for the multiplier
   * - 7
     - carry-save products of level and gain
   * - 8, 9
     - final addition in two parts, which gives the floor division by 32, and the output register

The tone counter is shared by the lanes, which run in lockstep.

A bank's ``map_valid`` for tone 0 of a symbol is high exactly 93 cycles after
its ``strobe`` port was high for that symbol, and tone t phase j follows
t*4/n + j cycles later, with ``map_phase`` = j and ``map_tone`` = t.
``map_sync`` marks the sync symbol. When a strobe is accepted during mapping,
each lane stops taking new tones. On the sync symbol the lanes use the sync
control and page of the descriptor of frame 255.

Top
===

The top holds the crossbar slices, the strobe and reset pipelines, the APB
bridge and register file, and the aligner. The aligner registers each bank's
outputs with equal depth, assembles the 512-bit vector over 4/n phases, and
drives the ``pre_*`` outputs from registers, 3 cycles after the last phase
of a tone leaves the banks' ``map_*``. The register file takes each APB access through a four-phase
request and acknowledge handshake between ``pclk`` and ``clk`` with the
address, data and result held steady across it. Registers that the core
holds are read through the status read port. The ``clk`` domain's reset state
and the interrupt level reach ``pclk`` through ``pms_sync``.

Design sizes and outline
========================

Cell counts, areas and the outline are taken from the synthesis and
placement runs and are recorded in runs/. The plan's estimates are 30,000
cells for the top, 60,000 for the core and 45,000 for each bank.

The RTL is frozen at commit 21aebdc. Later RTL changes are ECOs. The outline
is fixed with it and derived as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Sized from
     - Die (um)
   * - ``pms_bank``
     - 24 SRAMs (33,708 um2) and 1.2 times the synthesized cell area
       (4,447 um2) at 62%, two SRAM rows high
     - 358.992 x 183.600
   * - ``pms_core``
     - 2 SRAMs (1,404 um2) and 1.2 times the synthesized cell area
       (9,935 um2) at 64%, 75.17 um wide to fit the west column
     - 79.488 x 282.960
   * - ``pms_top``
     - four banks stacked 10.8 um apart with 2.16 um margins, the width at
       1.6:1 on a 2.16 um step; the core 11.664 um west of the banks at
       mid-height
     - 483.840 x 774.144

The top's core area is inset 2.16 um on every side. The placed
utilization is 62.1% in the bank and 64.2% in the core. The channels
between partitions are 10.8 um between banks and 11.664 um from the core to
banks 1 and 2, within the 12 um target.
