Partition budgets, request enables and edge registers
=====================================================

The bank's sign-off on the layouts of commit 5ff5bcf (run 015) missed setup by
26.6 ps, and the core's by 1.3 ps::

  pms_bank  -26.6 ps  treq_valid -> u_target.head_wdata[74]   306 of 20,690 endpoints
            -8.5 ps   trsp_data[12] outputs                   8 of 297
  pms_core  -1.3 ps   stat_addr[1] -> u_status.underrun_q[24]  11 of 40,276

The bank's worst path ran from ``treq_valid`` through the load enable of
all 128 bits of the head's write data, and then through a hold cell
(``hold11874``, ``BUFx2``, 26 ps) on the shared D pin, which hold repair had
put there for ``treq_wdata``. Flat timing of the same layouts read the
whole paths as met: at least 106.1 ps of setup slack on every path from the
top into a bank, at least 19.3 ps into the core, and at least 67.2 ps of
hold slack at FF into a bank. The split, not the paths, failed.

Causes and fixes
----------------

1. Minimum input delays. Every minimum port delay was 0, so each partition
   padded its inputs for data that changes at the mean clock arrival. The
   shortest leg from a top register is 25 ps (Mweelrea-PMS timing budgets,
   Minimum delays), which is now the minimum on every partition input that
   a top register drives. The core's bearer and command links keep 0.
2. Setup budgets re-split from flat timing. The bank's request inputs take
   400 ps in place of 440, and the core's settings and ``stat_addr`` 385 ps
   in place of 395 (same document, Table bank and Framer core).
3. Request enables. The head's write data (128 bits) and each queue entry's
   write data loaded only when ``treq_valid`` was high, so the port's valid
   drove 640 enables. They now load whenever the head is free and at every
   cycle in which the entry is the tail, as the head's and the entries'
   control fields already did. The data is read only while the head or the
   entry holds a request, and at most three requests wait behind the head,
   so the tail entry is always free. This is the behaviour of the two
   mutants that doc/verification.rst lists as reasoned (the head's write
   data loaded whenever the head is free, and the request valid term of the
   entry load held high). The bank's testbench runs passed on the new RTL
   (9 of 9 items, read latency 8 cycles), and synthesis was proved
   equivalent to it.
4. Repair settings. With the first two fixes the bank ended at -76.7 ps:
   after the clock tree, repair found the response outputs out of reach
   (RSZ-9960, "fewer steps were taken") and left the rest as well. The
   router's repair now runs at high effort, prices 1% of the period at 10%
   of area, and goes on closing the paths within reach when the worst is
   not (``tools/hooks/repair_settings.tcl``).
5. Edge registers. The response registers (``u_target.trsp_*``) ended 40 to
   128 um inside the bank, with 86 to 224 ps of slack on their inputs and
   -42.8 ps on their outputs, because placement with ideal clocks sees
   neither the tree's skew nor its on-chip variation. They are now held
   within 7 um of the west edge through global placement. The core's
   request valid registers (``xreq_valid``, up to 97 um from their edge,
   over 160 ps of input slack, -21.2 ps on their outputs) get the same, each
   slice's at the edge of its pins.

Results
-------

Flow at SS after the ECO stage (extracted, both corners), in the order the
fixes were added. Run r0 is the layout of commit 5ff5bcf.

=====  ===============================  =====================  =======  ============
Run    Fixes                            pms_bank               pms_core  Bank delay
                                                                         cells
=====  ===============================  =====================  =======  ============
r0     none                             -33.9 ps               -23.7 ps  6,141
r1     1, 2                             -76.7 ps               -19.5 ps  5,657
r2     1 to 4                           -42.8 ps (outputs)     -21.2 ps  7,533
r3     1 to 5                           met, +4.2 ps           -34.8 ps  6,053
r5     core valid clocked early         (r3)                   met       (r3)
r6     core bearer budget 378 ps        (r3)                   met       (r3)
=====  ===============================  =====================  =======  ============

Bank hold after the ECO stage is +12.1 ps in r3 (+6.4 ps in r0, at the same
10 ps margin). The core's delay cells went from 9,237 (r0) to 7,817 (r2) and 9,233 (r6),
so the minimum input delays did not lower them for good.

In r3 the core's request valid registers stood at their edges, and the
valid of bank 2 from port 1 still missed by 34.8 ps: the register and its
output buffer took 131.6 ps of the 136.6 ps inside share, and the tree's
on-chip variation and the register's 15 ps behind the mean took the rest.
In r5 these 20 registers take their clock from the net ahead of their leaf
buffer (``advance_clock_ports``), and the core met setup (worst +2.0 ps, on
``xreq_valid[7]``), and in r6 +2.6 ps with hold +4.7 ps. The sign-off
configuration lists them as clocked apart (``[[timing.offset]]``). Run r6
also carries the bearer budget of runs/020.

The bank's layout of r3 was built again from its floorplan in a later run
with the core's fixes, and its routed database came out the same, byte for
byte, so the later stages were not run again.

Not checked here: the sign-off command's own extraction and timing, which
follow in the whole runs, and flat timing of the new layouts.
