Top sign-off on the rebuilt layouts
===================================

The top's whole sign-off run (``signoff run signoff/pms_top.toml -j 6``,
patience 3) read the final layouts of commit 3945865 with the partitions'
routed views, from 00:02 to 02:58 on 2026-12-26 (10,318 s), and gave the
top its first verdict from a whole run::

  SIGNOFF FAIL pms_top (not signed off): 24 passed; failed: drc, levels;
  open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

======================  ============================================================
Check                   Result
======================  ============================================================
lock, design, size,     pass
structure, equiv, rtl,
goals
bench, coverage,        pass
gatesim, mutants
placement, lvs, grid,   pass (LVS traces the GDS's metal to the cells' pins; the
power, ir, macros,      partitions are taken as their views)
routing, parasitics,
corners
crossings               pass, 9 of 9 (the scan inputs' static entry is taken on its
                        reason and not verified)
sdc, constrained,       pass (the timing audit, which had never reported at the top)
exceptions
clocks                  fail, 14 of 16: port skew passes; clock pin slew 90.7 ps
                        against 60 ps at TT on 118 ``pre_*`` register clock pins,
                        behind the flow's port clock buffers (``BUFx4`` RVT, about
                        30 registers each)
electrical              fail: 1 pin, ``u_bank3/scan_en`` at 261.5 ps against the
                        bank view's 225.1 ps at SS (10 pins up to 646 ps in run 014)
slack                   fail: setup -13.4 ps at SS from ``cmd_data[59]`` into the
                        core, 61 of 19,867 endpoints (-30.1 ps and 103 in run 014);
                        the banks' minimum period -2.1 ps; hold in mode ``shift``
                        -21.2 ps at SS from ``scan_in[114]`` into slice 3, 8 to 11
                        endpoints at each corner
drc                     fail: V6.S.1-2-3 (V6 spacing, 45 nm), 14,918 markers in the
                        top's grid, first at (99.09, 510.27); the deck ran on 765 of
                        the die's 3,822 windows
levels                  fail: no whole run of the bank or the core has judged their
                        GDS of commit 5ff5bcf
record                  open: no row in runs/signoff.csv
======================  ============================================================

The worst command path now runs through a port buffer that hold repair in
mode ``func`` replaced by a delay cell (``input4221``, ``HB1xp67``, 50 ps),
because the core's view asks for hold at its command pins as well. The
shift-mode hold misses are on scan inputs that the flow met at global route
(no scan input under 10 ps), so they arise in detailed routing and the ECO
stage, which repair mode ``func`` only. The ``scan_en`` miss is against the
bank view's own limit on that pin; the flow's report on the same final
layout shows no slew miss, so its extraction puts that pin under the limit.

The V6 spacing markers lie in the via arrays between M6 and M7, which the
top's grid builds at the default cut pitch (``add_pdn_connect`` for the
layers M6 and M7, on the top's straps and over the partitions). The
partitions route no higher than M6, so their own runs never met the rule.

A trial that raised the flow's shift-mode hold margin from 10 to 40 ps for
every scan input met the top's setup in the flow but added 15,468 delay
cells at the clock tree stage, since most flip-flop to flip-flop scan paths
hold between 10 and 40 ps, and was dropped. Only the inputs that the scan
ports feed need the larger margin.
