Top sign-off on the rebuilt layouts
===================================

The top's whole sign-off run (``signoff run signoff/pms_top.toml -j 6``,
patience 3) read the final layouts of commit 3945865 with the partitions'
routed views, from 00:02 on 2026-12-26. DRC, which the command runs in 765
windows of the top's merged GDS, had finished 156 of them after 98 minutes,
so the run could not end before the session's close and the top again has
no verdict from a whole run. The checks that had reported:

======================  ============================================================
Check                   Result
======================  ============================================================
lock, design, size,     pass
structure, equiv, rtl
bench, coverage,        pass
gatesim, mutants
placement, lvs,         pass
parasitics, corners
crossings               pass, 9 of 9 (the scan inputs' static entry is taken on its
                        reason and not verified)
electrical              fail: 1 pin, ``u_bank3/scan_en`` at 261.5 ps against the
                        bank view's 225.1 ps at SS (10 pins up to 646 ps in run 014)
slack                   fail: setup -13.4 ps at SS from ``cmd_data[59]`` into the
                        core, 61 of 19,867 endpoints (-30.1 ps and 103 in run 014);
                        the banks' minimum period -2.1 ps; hold in mode ``shift``
                        -21.2 ps at SS from ``scan_in[114]`` into slice 3, 8 to 11
                        endpoints at each corner
======================  ============================================================

The worst command path now runs through a port buffer that hold repair in
mode ``func`` replaced by a delay cell (``input4221``, ``HB1xp67``, 50 ps),
because the core's view asks for hold at its command pins as well. The
shift-mode hold misses are on scan inputs that the flow met at global route
(no scan input under 10 ps), so they arise in detailed routing and the ECO
stage, which repair mode ``func`` only. The ``scan_en`` miss is against the
bank view's own limit on that pin; the flow's report on the same final
layout shows no slew miss, so its extraction puts that pin under the limit.

Grid, power, IR drop, macros, routing, the timing audit (clocks, sdc,
constrained, exceptions) and DRC had not reported.

A trial that raised the flow's shift-mode hold margin from 10 to 40 ps for
every scan input met the top's setup in the flow but added 15,468 delay
cells at the clock tree stage, since most flip-flop to flip-flop scan paths
hold between 10 and 40 ps, and was dropped. Only the inputs that the scan
ports feed need the larger margin.
