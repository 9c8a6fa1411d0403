Slice decode and core pin order
===============================

With timing repair at placement (run 005), the committed RTL was built
again from a clean checkout of commit 6a2c65f by the landing checks, at 8
threads. The top then met timing at placement with the crossbar slice as
committed:

===========  =========  =========
Level        WNS (ps)   TNS (ps)
===========  =========  =========
pms_bank     -6.5       -16
pms_core     0.0        0
pms_top      0.0        0
===========  =========  =========

Two changes aimed at the slice's arbitration leg had been prepared before
that result, against placement without timing repair (top -271 ps to
-44 ps):

- the slice with its round-robin order held as a registered precedence
  matrix, registered buffer occupancy and credit flags, and the grant
  replicated for four groups of data bits (280 more flops in the top);
- the core's crossbar pins placed in bit order with the five initiators'
  copies of each bit side by side, so that each slice select takes its
  inputs from neighbouring pins.

Both were built together on the same flow (separate build folder, 4
threads). The top read -24.6 ps (TNS -128 ps) and the core -17.4 ps (TNS
-31 ps): the bit order spreads each initiator's request registers along
the whole pin span in the core, and the top gained nothing over the
committed slice once timing repair runs at placement. Both changes were
dropped; the committed slice and pin placement stay. Each change alone was
not built, so their separate effects are not known.
