Acceptance on the routed netlist
================================

The work is accepted when the testbench shows the 8-cycle read
and aligned tone vectors on the routed netlist. This run built ``pms_tb``
for the first time against the final netlists of all three levels together
(``make acceptance``), with the workload run from a two-state random start
(seed 1) and from all ones.

Inputs
------

================  ===========================================================
Input             Version
================  ===========================================================
Final netlists    ``build/LEVEL/6_final.v`` as they stood at 03:43 on
                  2026-12-26, copied once because the layouts were being
                  rebuilt (``pms_top`` written at 23:57, ``pms_core`` at
                  23:11, ``pms_bank`` at 23:09 on 2026-12-25)
Testbench         ``tb/`` of commit 5e6483a
Cells             the PDK's TT Liberty, RVT, LVT and SLVT, and the
                  platform's ``ICGx1`` Verilog model
SRAMs             ``tb/models`` of commit 5e6483a, ports checked against
                  the LEF
================  ===========================================================

Cell models
-----------

The platform's Verilog cell models were tried first. A flat build of the
three netlists with them had not finished elaborating after 26 minutes at
6.5 GB and was stopped. A build with the core and the bank as blocks of their
own (``--hierarchical``) elaborated in 14 minutes and compiled in 30, but
after 21 minutes its workload run had not printed the read figure, with the
simulator evaluating whole blocks at events in the top. Whether it was slow
or waiting on a lost read was not found. That run was stopped too. The
cells now come from the Liberty functions, which the simulator flattens and
builds in about 31 minutes.

The one-cycle shift
-------------------

The first run on these models failed from both start states, with every read
at 8 cycles but every tone vector one cycle late::

  FIGURE read_cycles 8
  info: case long, LAST_TONE 4095, 265 strobes, 18 commands
  ERROR cycle 41597: no vector for tone 0 of symbol 0 at cycle 41597 (strobe at 41497, pre_valid 0)
  ERROR cycle 41598: pre_valid at cycle 41598, tone 0 of symbol 0 is due at 41597 (strobe at 41497)

The testbench changes ``sym_strobe`` and its other inputs in processes
resumed at a clock edge, and its own monitor sees the new value at that
edge, as the RTL does in this simulator. The netlist's flip-flops are
clocked through the clock tree's buffers, so they take the input one edge
later, and the first vector leaves 101 cycles after the strobe where the
testbench expects 100. The read latency is counted inside the design and
was not affected.

A second build delayed ``clk`` and ``pclk`` by 50 ps between the testbench
and the netlist (a ``pms_top`` wrapper around the renamed netlist top), so
that the netlist takes each input at the edge at which it is driven. It
built in 1,757 s at 6.7 GB, and its run from the random start lost the last
of the 20 reads, which passes without the delay::

  ERROR cycle 339726: no read_done for port 3 bank 3 event
  ERROR cycle 340150: uncontended read port 3 bank 3 address 0x3000: READ_LATENCY 0, expected 8

The run then went on past its first 10 minutes, and its end was not waited
for. Why the delay loses that read was not looked into, so the delay is left
off by default (``ACCEPT_CLOCK_SKEW``).

Results
-------

========================================  ================  ================
Item                                      Random, seed 1    All ones
========================================  ================  ================
``read_cycles`` (20 reads, each must      8                 8
be 8)
First tone vector after its strobe        101 cycles        101 cycles
(100 expected)
Verdict                                   fail, 40 checks   fail, 40 checks
Cycles run                                41,636            41,636
Run time                                  57 s              55 s
Simulator memory                          about 20 MB       about 20 MB
========================================  ================  ================

The build took 1,850 s, 1,370 s of it compiling with 4 jobs, at 6.6 GB peak
summed over its processes (the elaboration alone held 4.2 GB). From the
run's report::

  run workload from random:1: FAIL in 57 s, 0.02 GB peak, no rate; lanes=4 read_cycles=8 error_lines=43;
  the simulation exited 1; 43 error lines, the first: ERROR cycle 41597: no vector for tone 0 of symbol 0
  at cycle 41597 (strobe at 41497, pre_valid 0); testbench verdict: BENCH FAIL: 40 check(s) failed in run workload
  acceptance: FAIL 2 runs failed

``make acceptance-fault-latency``, run on this build with a read limit of 7
cycles, failed on ``read_cycles 8, the limit is 7`` and so passed (103 s).

Not run or not covered
----------------------

* The aligned tone vectors are not shown: no vector was compared, because
  the schedule check fails first. The acceptance check stays failed.
* ``make acceptance-fault`` (an inverter in place of the buffer at
  ``pre_data[5]``) was inserted and its build started, then stopped, because
  the run on the good netlist fails before any vector is compared, so the
  fault could not be told from that failure.
* The run with the 50 ps clock delay, whose read from port 3 to bank 3
  failed, was not diagnosed.
* No timing, no four-state simulation, no run but ``workload``, no scan, and
  the SRAMs as the testbench's models (Verification, Acceptance on the
  routed netlist).
* The netlists were a copy of the build folder's, taken once while the
  layouts were being rebuilt. The commit that built them was not recorded.
