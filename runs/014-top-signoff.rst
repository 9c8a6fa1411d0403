Top sign-off
============

The top's first whole sign-off run (``signoff run signoff/pms_top.toml -j
8``, patience 3) read the final layout of commit 0e1af24 with the
partitions' routed views. It started at 19:33 and had not ended when the
session closed: after 80 minutes its timing audit (clocks, sdc,
constrained, exceptions) had just started, and crossings, macros, routing,
LVS, DRC, power and IR drop had not reported. The run ends with the
session, so the top has no verdict from a whole run yet. The checks that
had reported:

======================  ============================================================
Check                   Result
======================  ============================================================
lock, size, structure,  pass
design, equiv, rtl
bench, coverage         pass (10 runs; lines and branches)
gatesim                 pass, 12 items, on the synthesized and final netlists
mutants                 pass, 27 of 30 and the control bar
placement, corners,     pass
parasitics, grid
slack                   fail: setup -30.1 ps at SS, ``cmd_valid`` to
                        ``u_core/cmd_valid``, 103 of 19,867 endpoints; the banks'
                        minimum period -3.2 ps; hold in mode ``shift`` -23.3 ps at
                        FF from ``scan_in[105]`` into slice 3, 11 endpoints
electrical              fail: 10 pins over the 320 ps slew limit, the worst
                        ``output4933/A`` at 646 ps on the way to ``scan_out[130]``
======================  ============================================================

A run of the timing groups alone on the same layout (``--only
slack,electrical,clocks``, 55 minutes) gave the same slack and electrical
items and, for ``clocks``, 14 of 16 items passed with port skew failing::

  port_skew/func/SS/clk: 0.070816 ns (at most 0.03538), u_aligner.pre_data[266]$_DFF_P_/CLK
  at 0.6088, mean 0.6796; 526 of 527 port registers over

The ``pre_*`` registers in the east strip are clocked 71 ps ahead of the
mean, which the slices' registers in the channel (about 6,400 of the top's
9,069) pull late. This is the fault of design review row P3, which the
project's own check on the final layout reports too (72 ps). The slew misses
are the partitions' scan outputs, which cross the banks to the south edge
on M7 with no room for repeaters over the banks. The shift-mode hold misses
come from the flow, which repairs hold in mode ``func`` only.

Second attempt
--------------

The whole run was started again on the same layouts with patience 3
(``-j 6``, on a checkout of commit 883f7ab with the layout files of
0e1af24). After 2 hours 8 minutes the kernel's out-of-memory killer stopped
it (13.7 GB resident), while flat timing and timing-only sign-off runs of
other layouts shared the machine. The run therefore has no verdict either.
What it had reported:

======================  ============================================================
Check                   Result
======================  ============================================================
lock, design, size,     pass
structure, equiv, rtl
bench, coverage,        pass
gatesim, mutants
grid, lvs, placement,   pass (LVS traces the GDS's metal to the cells' pins; the
power, macros,          partitions are taken as their views)
parasitics, corners, ir
crossings               fail, 6 of 9: 104 unlisted crossings from ``scan_in`` into
                        the partitions' scan inputs, which mode ``func`` cuts; the
                        shift-mode reset entry matched nothing, since mode
                        ``shift`` is not searched; chain 128 ended on
                        ``u_reset.part_pipe[1][0]``, the first stage of a reset
                        synchronizer
electrical              the 10 slew misses of the first attempt
slack                   the setup, minimum period and shift-mode hold misses of the
                        first attempt
======================  ============================================================

DRC, routing and the timing audit had not reported. The crossings faults are
mended in the flow and the top's configuration (runs/015), and the next
whole run reads the rebuilt layouts.
