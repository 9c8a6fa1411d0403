Placement of the revised RTL
============================

The bank's target and the core were revised after the first placement, and
every level was built again from synthesis by one ``make all`` (4 minutes at
8 threads for the three levels). Conditions are as in the first placement:
SS, 5% on-chip variation, 21 ps setup uncertainty, ideal clocks, design
repair only. SRAM figures are estimates from a typical-only view.

===========  ===========  ===========  ===========  ======  =========  =========  ========
Level        Synthesized  Placed       Cell area    Util.   WNS (ps)   TNS (ps)   Hold
             cells        cells        (um2)                                      (ps)
===========  ===========  ===========  ===========  ======  =========  =========  ========
pms_bank     27,307       31,662       5,325        62.4%   -78.8      -687       -8.0
pms_core     58,180       63,379       11,391       64.1%   -22.4      -369       -5.8
pms_top      21,108       26,410       4,841        n/a     -271.0     -5,548     5.5
===========  ===========  ===========  ===========  ======  =========  =========  ========

The subsystem now has 188,516 synthesized and 216,437 placed cells with
four banks. Four lanes per bank is the largest accepted value, so the
sizing parameter cannot bring it nearer the planned 270,000.

The bank's SRAM channels narrowed from 22.84 to 21.08 um, as its logic
shrank, and its die is 357.696 x 183.6 um. The top keeps its die, which the
bank stack sets.

Worst paths:

::

  pms_bank  u_target.trsp_data[47]$_DFF_P_ -> trsp_data[47]              -78.8
  pms_core  stat_addr[0] -> u_status.read_q[24]$_SDFF_PP0_                -22.4
  pms_top   u_core/xreq_valid[18] -> u_slice2.treq_wdata[72]$_DFF_P_      -271.0

The bank's output register stands about 80 um from its west-edge pin (15.7 fF
on its output), so the 515 ps output budget leaves too little. The core's
path is the status read from its input port.

The top's path is the slice arbitration: from the core's request valid
through nine levels of grant logic to a select that fans out to every bit
of the 128-bit request register (19 and 28 loads on the last two buffers).
It needs the grant registered, or the select decoded per bit group, in the
RTL.

All three levels pass the floorplan check. The equivalence checker proves
each synthesized netlist equal to the RTL, and each placed netlist, scan and
repair included, equal to the synthesized one with ``scan_en`` held low
(2.5 minutes for the six proofs). A direct proof of the placed core against
the RTL, without the synthesis stages as hints, ended inconclusive after 13
minutes.
``signoff run --early`` on the placed DEFs gives SIGNOFF PARTIAL on every
level, with lock, placement (taps), sdc, constrained and exceptions passed;
the top's run reads the partitions' slow-corner views, which the flow now
writes for each corner (``pms_bank_SS.lib``, ``_TT`` and ``_FF``), one
session each.

Not run: clock tree, routing, the shift mode and the fast corner.
