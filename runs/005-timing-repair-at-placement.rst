Timing repair at placement
==========================

The second placement left the bank's output registers about 80 um from
their west-edge pins and the top's slice arbitration nine levels deep, and
the placement stage ran design repair only. The stage now runs
``repair_timing -setup`` after design repair and before detailed placement,
with ideal clocks, so that the legs across each level are sized and
buffered before the clock tree. Every level was built again from synthesis
by one ``make`` at 8 threads, on the RTL after commit 1b9f1ad with the top's
crossbar slice and the core's engine in revision in the working tree.

===========  ===========  ===========  ======  =========  =========  ========
Level        Synthesized  Placed       Util.   WNS (ps)   TNS (ps)   Hold
             cells        cells                                      (ps)
===========  ===========  ===========  ======  =========  =========  ========
pms_bank     27,307       31,633       62.1%   -6.5       -16        -8.0
pms_core     58,318       63,708       64.0%   0.0        0          -5.8
pms_top      20,626       26,532       n/a     -47.1      -115       4.9
===========  ===========  ===========  ======  =========  =========  ========

In the bank, repair removed 474 buffers, inserted 445 and resized 5,215
cells (2,851 of them to a faster threshold voltage), and stopped with
RSZ-0062 on the last few endpoints:

::

  g_lane[3].u_lane.s6_g_q[9] -> g_lane[3].u_lane.s7_sum_q[18]   -6.49
  u_target.trsp_data[13]     -> trsp_data[13]                   -3.94

The top's worst paths are still the slice arbitration into
``u_slice2.treq_wdata`` and ``u_slice3.treq_addr``. The placement-level
target is 5% of the period (-35 ps): bank and core meet it, the top does
not yet. Hold is shown before the clock tree and is not repaired at this
stage. All three levels pass the floorplan check, and the equivalence
checker proves each synthesized netlist equal to the RTL and each placed
netlist equal to its synthesized one.
