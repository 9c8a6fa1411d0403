======================
Mweelrea-PMS interface
======================

Mweelrea-PMS frames and maps one vectored group of 16 VDSL2 lines. This
document gives what is seen at the subsystem's ports and registers, fully
enough to verify the design from them. Internal structure is in the plan
(Mweelrea-PMS plan).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1,413.12 MHz (707.6 ps) in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low
   * - ``bearer_valid``, ``bearer_ready``
     - in, out
     - ``clk``
     - Bearer link handshake; a beat moves in a cycle with both high
   * - ``bearer_line[3:0]``
     - in
     - ``clk``
     - Line of the beat
   * - ``bearer_data[63:0]``
     - in
     - ``clk``
     - 64 bits of the line's data stream, bit 0 first
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - ``clk``
     - Command link handshake
   * - ``cmd_last``
     - in
     - ``clk``
     - Marks the last beat of a command
   * - ``cmd_data[63:0]``
     - in
     - ``clk``
     - Command beat
   * - ``pre_valid``
     - out
     - ``clk``
     - A tone vector is on ``pre_data``
   * - ``pre_sync``
     - out
     - ``clk``
     - The vector belongs to the sync symbol
   * - ``pre_tone[11:0]``
     - out
     - ``clk``
     - Tone index of the vector
   * - ``pre_data[511:0]``
     - out
     - ``clk``
     - Line l in bits ``32*l+31:32*l``, I in the lower 16 bits and Q in the upper, two's complement
   * - ``sym_strobe``
     - in
     - ``clk``
     - Symbol timer strobe, one cycle per symbol
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - Reset of the ``pclk`` domain, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
     - in, out
     - ``pclk``
     - APB data; every writable field lies in bits 15:0, and write data
       bits outside a register's fields are ignored
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - Transfer end and error
   * - ``apb_irq``
     - out
     - ``pclk``
     - Interrupt, active high level
   * - ``scan_en``, ``test_mode``
     - in
     -
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_in[135:0]``, ``scan_out[135:0]``
     - in, out
     - ``clk``, ``pclk``
     - Scan chains (see Scan)

Line l is carried by bank l/4, slot l%4, and framed by framing port l%4.

Clocks and resets
=================

Cycles below are ``clk`` cycles unless stated. An input is sampled at the
rising edge that ends the cycle in which it is given, so "cycle t" of an input
and of the registered output that it causes differ by the stated latency.

``rst_n`` resets every register of the ``clk`` domain: all settings return to
their reset values, every line loses its page (L = 0), both staging memories
are emptied, waiting commands are discarded, counters clear, the symbol index
becomes 256 (the sync symbol) and the superframe count 0. Memory contents are
not cleared. ``rst_n`` must be held low for at least 64 ``clk`` cycles and, if
``pclk`` runs, for at least 4 ``pclk`` cycles. ``bearer_ready`` and
``cmd_ready`` are low from at least one cycle before the logic behind them
enters reset until at least one cycle after it has left, so no beat is taken
while that logic is in reset. Both rise no later than 16 cycles after
``rst_n`` rises.

``presetn`` resets the APB bridge only. It must be held low for at least 4
``pclk`` cycles. It changes no setting and no status. A transfer that
``presetn`` interrupts either takes effect whole or not at all. ``apb_irq``
falls within 3 ``pclk`` cycles after ``presetn`` falls and follows the
interrupt state again within 4 ``pclk`` cycles after it rises.

An APB transfer made while the ``clk`` domain is in reset, or interrupted by
``rst_n``, ends with ``apb_pslverr`` high and has no effect (reads return 0),
unless it completed in the ``clk`` domain before the reset, in which case it
ends normally. Either way it ends within 8 ``pclk`` cycles of the reset
reaching the bridge, which is at most 4 ``pclk`` cycles after ``rst_n`` falls. The bridge learns that the ``clk`` domain has left reset
through a synchronizer, so a transfer that starts within 4 ``pclk`` cycles
after ``rst_n`` rises can still end with ``apb_pslverr``, and later ones end
normally.

Both resets together act as each alone. In mode ``shift`` with
``test_mode`` high, the two reset pins act directly on their domains, without
the synchronizers, and must be held high while shifting.

Bearer link
===========

A beat carries 64 bits of one line's data stream, bit 0 first. Each data frame
of a line starts with a new beat. The line's current frame takes
``min(64, L - n)`` bits of the beat, where L is the line's frame length in bits
and n the bits already in the frame. The rest of the beat is discarded. A beat
is accepted and dropped, and counted in the line's ``DROP_COUNT``, when the
line has L = 0 or its current frame is already full. A beat dropped for a
full frame also raises the ``overrun`` interrupt event. A beat counts for the
frame that is filling when it reaches its framing port, up to 8 cycles after
it is accepted, while a strobe reaches the framing ports 5 cycles after it is
given. The bearer side therefore keeps each line's beats at least 16 cycles
clear of every strobe. Per-line state never lowers ``bearer_ready``,
so no line blocks the link. ``bearer_ready`` falls only around reset and when
the crossbar cannot take the frame writes as fast as they come (never at the
full link rate of one beat a cycle with all 16 lines active at L up to
32,768).

Frames and symbols
==================

The symbol index runs 0 to 255 for data symbols and 256 for the sync symbol.
Each accepted strobe starts the next symbol (after 256 comes 0, and the
superframe count then increments, wrapping at 65,536). A cycle with
``sym_strobe`` high is accepted when it is the first after reset or at least
128 cycles after the last accepted strobe; others are ignored, so a strobe
held high for several cycles counts once. A strobe given in the cycle in
which ``rst_n`` rises is sampled at the same edge as the end of the reset,
while the logic behind the pin is still in reset, and is ignored. The first
cycle after the reset is the next one, and a strobe there is accepted.

Data frame f of a line is filled from the strobe that starts symbol f - 1 (for
f = 0, the strobe that starts symbol 255) until the strobe that starts symbol
f, which closes it. At that close, a frame with fewer than L bits is an
underrun: it is counted in the line's ``UNDERRUN_COUNT``, raises the
``underrun`` event, and is mapped with the bits it holds, reading zeros beyond
them. After reset, frame 0 is filling (with L = 0 it completes as reset
ends). Frame f is mapped in data symbol f, so
the frame number always equals the symbol index.

Precoder port
=============

For a symbol started by a strobe accepted in cycle t, ``pre_valid`` is high
for the first tone vector in cycle t + 99 + 4/n (t + 100 with n = 4), and the
vectors of tones 0 to
``LAST_TONE`` follow one every 4/n cycles without gaps, each with
``pre_valid`` high for one cycle, where n is the number
of mapper lanes per bank (``CONFIG.LANES``). ``pre_tone`` gives the tone and
``pre_sync`` is high on every vector of the sync symbol. With n = 4 a
4,096-tone symbol spans 4,096 cycles, first to last vector inclusive. Every
vector carries the same tone of all 16 lines. If the next strobe is accepted
while a symbol is still being mapped, the remaining tones of that symbol are
not delivered: ``pre_valid`` stays low from cycle t' + 64 until the new
symbol's first vector, where t' is the new strobe's cycle.
``LAST_TONE`` is taken at each accepted strobe for that symbol.

Tone mapping
------------

Each line has two pages of 4,096 entries, each a 4-bit bit count b and a
12-bit unsigned fine gain g. The active page and L change only at a commit
(see Commands). A line with no committed page maps 0 on every tone, in data
and sync symbols.

For a data symbol, tones 0 to ``LAST_TONE`` are taken in order, and each
takes bits from the line's frame in stream order:

.. list-table::
   :header-rows: 1

   * - b
     - Frame bits taken
     - Coded word w
   * - 0
     - 0
     - none; I = Q = 0
   * - 1
     - 1 (d0)
     - w = d0
   * - 2 to 15
     - b - 1 (d0 first)
     - w[0] = trellis parity p, w[k] = d(k-1) for k = 1 to b - 1

The trellis encoder of each line has a 4-bit state s, cleared at the start of
every data symbol. For each tone with b of 2 or more, with u = d0 of that
tone: p = s[0], then f = u XOR s[0] and the new state is
{f, s[3], s[2] XOR f, s[1]} (bit 3 first).

The coded word splits into nI = ceil(b/2) bits for I (w[nI-1:0]) and
nQ = floor(b/2) bits for Q (w[b-1:nI]). An axis with n bits of value k has the
level (2k + 1 - 2^n) * 2^(8-n), and an axis with no bits has level 0. The
outputs are I = floor(levelI * g / 32) and Q = floor(levelQ * g / 32), which
always fit 16 bits.

L, the frame length, is the sum over tones 0 to ``LAST_TONE`` of the bits
taken (0, 1 or b - 1). It may not exceed 32,768.

Sync symbol
-----------

On the sync symbol each tone with b greater than 0 carries the line's pilot
point and others map 0. With pilot bit q and invert flag v, both levels are
-128 if q XOR v is 1 and +128 otherwise, scaled by g as above. The pilot bit
is bit (superframe count mod 16) of the line's ``PILOT_SEQ``. The invert flag
is set in the sync symbol that flags a commit. Both, and the page used, are
settled for each line when its frame 255 is complete or closed, whichever is
first, and are taken from the state at that moment.

Commands
========

A command is a header beat followed by its patch beats; ``cmd_last`` must be
high on the last beat and only there.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 63:60
     - opcode: 1 bitswap, 2 seamless rate adaptation (SRA), 3 read
   * - 59:56
     - line
   * - 55:47
     - commit count c (bitswap, SRA)
   * - 46:38
     - patch count P, 0 to 256 (bitswap, SRA)
   * - 55:53
     - initiator port, 0 to 4 (read)
   * - 52:51
     - bank (read)
   * - 50:37
     - crossbar address (read)

Other header bits are ignored. A patch beat carries first tone in bits 11:0,
last tone in 23:12, b in 27:24 and g in 39:28; bits 63:40 are ignored. It
sets entries first to last, inclusive. Patches must ascend: each first tone
is greater than the previous patch's last tone, and first is at most last.

A command ends at the first beat with ``cmd_last`` high. If that beat comes
before the count in the header says, the command ends there and is rejected
with code 2. If it comes later, the beats after the counted ones are dropped
up to and including the one with ``cmd_last``, and the command is rejected
with code 2. A command rejected with code 1 also drops its beats up to
``cmd_last``.

Bitswap and SRA build the line's next page: a copy of its active page (all
zero entries if it has none) with the patches applied, written to the other
page. The new L is computed over tones 0 to ``LAST_TONE``. The command is then
either rejected, with the active page, L and the line left as they were
(the other page's contents are then free), or armed. A rejected command raises the ``reject`` event and records its line and
code in ``CMD_STATUS``:

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - opcode not 1, 2 or 3
   * - 2
     - ``cmd_last`` not on the last beat
   * - 3
     - patch count P above 256, patches out of order, or first above last
   * - 4
     - commit count outside 1 to 256
   * - 5
     - new L above 32,768
   * - 6
     - bitswap that changes L
   * - 7
     - read naming port 5 to 7

Codes 1, 2, 4 and 7, and code 3 for P above 256, are found as the command
is received. It is then rejected at once, takes no staging SRAM and does not
wait for the line. Code 1 is reported from the header, code 2 for a late
``cmd_last`` from the last counted beat, and the others from the beat with
``cmd_last``. The other causes are found when the page is built. Where
several causes apply, the code reported is the first in the order 1, 2, 7, 4,
3, 5, 6. ``LINE_PENDING`` is set for a line from the acceptance of the last beat of a
bitswap or SRA command that takes a staging SRAM until the command is
committed or rejected.

An armed command waits for the next settling of the line's frame 255 (see
Sync symbol), which flags that superframe's sync symbol: it is mapped
inverted. The commit symbol is the data symbol c after that sync symbol
(c = 1 is the next data symbol 0). The frame of the commit symbol is cut with
the new L and mapped with the new page, and every frame after it, so the page
and the frame length change on the same symbol and no frame is dropped or
repeated. At the strobe that starts the commit symbol the command is complete:
the ``commit`` event is raised and the line may take its next command.

A line takes one uncommitted command at a time. A later command for the same
line waits, holding its staging memory, until the first one completes. Two
commands can be held; ``cmd_ready`` is low while both staging memories are
in use and while a read command is carried out, for a read through port 4
including its wait for a build, and in the cycle after a command of one beat
is taken. Commands are built in arrival order, so a waiting command also holds
back commands behind it. A read command takes no staging memory and is not
held back by a waiting command.

A read command makes the named initiator port read one 128-bit word from the
named bank at the given crossbar address. The word is placed in
``READ_DATA0`` to ``READ_DATA3`` and the round trip in ``READ_LATENCY``, and
the ``read_done`` event is raised. A read through port 4 waits until no
bitswap or SRA is being built. The round trip counts cycles from the port's
request register to its response register and is 8 with no contention.

Crossbar addresses
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:12
     - region: 0 page, 1 frame buffer, 2 descriptor, 3 none
   * - 11:10
     - slot (line = 4 x bank + slot)
   * - 9
     - page, or frame buffer
   * - 8:0
     - word: page word 0 to 511; frame word 0 to 255 (bit 8 is 0)

Page word w holds tones 8w to 8w + 7, tone 8w + i in bits 16i + 15 to 16i,
with b in the upper 4 bits. Frame word w holds frame bits 128w to 128w + 127,
bit j in bit j mod 128. A descriptor is word 0 of its region address and holds the number of bits
the frame holds (0 to 32,768) in 15:0, page in 16, has page in 17, sync
invert in 18 and pilot bit in 19 (both 0 but in frame 255). Addresses
that name nothing (region 3, a descriptor word other than 0, a frame word with
bit 8 set) read 0 and ignore writes.

APB registers
=============

Every register lives in the ``clk`` domain, so each access is a handshake
into ``clk`` and takes up to 8 ``pclk`` cycles. Unused bits read 0. A write to
a read-only register, or any access to an address not listed, ends with
``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 50

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x504D5301
     - Design identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - n
     - 2:0 lanes per bank n
   * - 0x008
     - ``LAST_TONE``
     - RW
     - 4095
     - 11:0 last used tone, 64 to 4095
   * - 0x00C
     - ``LINE_ACTIVE``
     - RO
     - 0
     - bit l: line l has a page, set from the start of frame c - 1 of its first commit
   * - 0x010
     - ``LINE_PENDING``
     - RO
     - 0
     - bit l: line l has an uncommitted command
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - events: 0 commit, 1 reject, 2 read_done, 3 underrun, 4 overrun
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 4:0 enable of each event
   * - 0x01C
     - ``SYMBOL``
     - RO
     - 0x00000100
     - 8:0 symbol index, 31:16 superframe count
   * - 0x020
     - ``READ_LATENCY``
     - RO
     - 0
     - 7:0 last read command's round trip, 15:8 largest since reset, each saturating at 255
   * - 0x024
     - ``CMD_STATUS``
     - RO
     - 0
     - 3:0 line and 7:4 code of the last rejected command
   * - 0x030 to 0x03C
     - ``READ_DATA0`` to ``READ_DATA3``
     - RO
     - 0
     - last read word, bits 32i + 31 to 32i in ``READ_DATAi``
   * - 0x040 + 4l
     - ``PILOT_SEQ[l]``
     - RW
     - 0
     - 15:0 pilot sequence of line l
   * - 0x080 + 4l
     - ``LINE_BITS[l]``
     - RO
     - 0
     - 15:0 L of the frame being filled, 16 active page
   * - 0x0C0 + 4l
     - ``DROP_COUNT[l]``
     - RO
     - 0
     - 15:0 dropped beats, saturating
   * - 0x100 + 4l
     - ``UNDERRUN_COUNT[l]``
     - RO
     - 0
     - 15:0 short frames, saturating

A write to ``LAST_TONE`` of a value below 64, or while any bit of
``LINE_ACTIVE`` or ``LINE_PENDING`` is set, ends with ``apb_pslverr`` and
changes nothing, because L and the lanes' tone range must agree. ``apb_irq``
is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is set in both;
it follows them with a delay of up to 4 ``pclk`` cycles. An event and a write
of 1 to its bit in the same cycle leave the bit set.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two initiators on one bank
     - Framing ports are served before port 4, and in round-robin order among themselves; each is delayed, none is lost, and writes from one initiator take effect in its order
   * - A lane and the crossbar on one memory
     - The lane goes first; the crossbar access waits and is then served
   * - A command for a line with an uncommitted command
     - Waits until that one completes at its commit strobe (see Commands)
   * - Arm of a command and the settling of frame 255 in the same cycle
     - The arm counts for the next superframe
   * - An APB access and a ``clk`` reset
     - See Clocks and resets
   * - A ``LAST_TONE`` write and a bitswap or SRA header within 4 cycles
     - The order is free: either the write is refused, or it takes effect and the command's L is computed with the new value
   * - A write to ``IRQ_STATUS`` and an event on the same bit
     - The bit stays set
   * - A read command and bearer traffic on one bank
     - Both are served; the read's round trip may exceed 8
   * - A strobe during a symbol
     - The symbol's remaining tones are dropped (see Precoder port)

Scan
====

In mode ``shift`` (``scan_en`` = ``test_mode`` = 1) the chains shift at
100 MHz, ``scan_in[i]`` to ``scan_out[i]``. Chains 20b to 20b + 19 run through
bank b, chains 80 to 103 through the core, and 104 to 135 through the top,
where the last chain holds the ``pclk`` registers alone. A chain holds at most
1,000 flip-flops, and every clock gate is open while ``scan_en`` is high.
