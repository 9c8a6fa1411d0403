Testbench inputs away from the clock edge
=========================================

The testbench set the design's inputs in processes resumed at a clock edge,
in the time step of that edge, and its monitors ran in processes of their
own at the same edge. Which of them ran first was left to the simulator.
Verilator let the RTL take ``sym_strobe`` at that edge, but took the
handshake inputs (``bearer_valid``, ``cmd_valid``) through their logic at the
next edge, while the monitors saw every input at that edge. The four-state
simulator took every input at the next edge, and its driving processes saw
the cycle count before the increment of that edge. A routed netlist, whose
flip-flops are clocked through the clock tree, took every input at the next
edge in Verilator too, which put each tone vector of the first acceptance
run one cycle late (run record Acceptance on the routed netlist).

Fix
---

Commit bcdcdf8 changes the testbench alone. The design's pins now follow the
testbench's inputs one time step (1 ps) after they are set, so no input
changes in the time step of a clock edge, and the design takes a value set at
one edge at the next. The cycle count and the monitors run in the clock
process, ahead of each rising edge of ``clk`` in its time step, and read the
pins as the design takes them. Every process resumed by the edge then sees
the same cycle count and the monitors' state after it. A first trial with a
100 ps delay lost read commands, because processes resumed by ``pclk`` set
some ``clk`` inputs 57 ps ahead of a ``clk`` edge and the delay pushed the
one-cycle pulse past it, so the delay was set to one time step.

With the design's view and the monitors' view now the same, the beat sweep
of the ``commands`` run counts each beat in the cycle in which the design
takes it, one cycle later than before. The same beats as before give the
threshold at -1 where the old view gave -2, and line 7's strobe trial at +2
was only 3 cycles behind it, where the rule needs 4. The trial moves to 3
cycles after the rise of ``cmd_ready``. No check was removed or weakened.

Results
-------

The sign-off command's checks on the committed testbench, one core each
(``-j 1``)::

  signoff run signoff/pms_top.toml -j 1 --only design,bench,coverage
  PASS  design       14 of 14 items passed, 138 s
  PASS  bench        10 of 10 items passed, 577 s
          note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 588 s
  figures: bench_lanes=4 bench_read_cycles=8 bench_symbol_cycles=4096

  signoff run signoff/pms_core.toml -j 1 --only design,bench,coverage
  PASS  design       14 of 14 items passed, 62 s
  PASS  bench        9 of 9 items passed, 455 s
          note: tested through a level above, as pms_tb.dut.u_core
  PASS  coverage     3 of 3 items passed, 488 s

  signoff run signoff/pms_bank.toml -j 1 --only design,bench,coverage
  PASS  design       14 of 14 items passed, 56 s
  PASS  bench        9 of 9 items passed, 507 s
  PASS  coverage     3 of 3 items passed, 508 s

Coverage reached 98.7% of lines and 98.0% of branches at the top, 97.7% and
97.8% in the core, and 99.5% and 98.2% in the bank. The six runs took 51 s,
37 s and 35 s of processor time in the three bench checks, on a machine at a
load of about 14, so the top's is over the 40 s of Run times in
Verification, as it was before on a loaded machine. Run back to back at a
load of about 7, ``commands`` took 10.3 s of processor time with the
testbench before and 10.4 s with this one (a second pair gave 10.3 s and
11.9 s).

The top's mutants check, in the same draw as before::

  signoff run signoff/pms_top.toml -j 1 --only mutants
  PASS  mutants      2 of 2 items passed, 3798 s
          note: survivor 4 (all): rtl/pms_framing_port.sv:420: ...g_line[1].cur_chunk[0] stuck at 0 ...
          note: survivor 24 (all): rtl/pms_sync.sv:15: u_apb.u_irq_sync.rst stuck at 0 ...
          note: survivor 100 (control): rtl/pms_framing_port.sv:296: ... desc_blocked
          note: survivor 105 (control): rtl/pms_xbar_port.sv:132: ...outstanding_bank[1] stuck at 0 ...

It caught 28 of 30 over all modules and 18 of 20 in control logic, with the
same survivors as the testbench before, against bars of 26 and 14. The core
and the bank, in their own draws as before::

  signoff run signoff/pms_core.toml -j 1 --only mutants
  PASS  mutants      2 of 2 items passed, 2108 s
          note: survivor 16 (all): rtl/pms_framing_port.sv:279: ...desc_left[0] stuck at 0 in 'desc_left == 2'd2' ...
          note: survivor 23 (all): rtl/pms_framing_port.sv:254: ...desc_pop stuck at 0 in 'desc_count - 2'(desc_pop)' ...
          note: survivor 28 (all): rtl/pms_xbar_port.sv:57: g_xbar[1].u_xbar.outstanding[0] stuck at 0 ...
          note: survivor 106 (control): rtl/pms_framing_port.sv:229: 'underrun && chunk_q[0]' stuck at 1 ...

  signoff run signoff/pms_bank.toml -j 1 --only mutants
  PASS  mutants      2 of 2 items passed, 1719 s
          note: survivor 23 (all): rtl/pms_bank_target.sv:247: u_target.trsp_data[61] stuck at 1 ...
          note: control: set aside by rule, without proof, and redrawn: 96. ...
          note: survivor 94 (control): rtl/pms_word_queue.sv:36: ...u_frame_queue.push stuck at 1 ...
          note: survivor 101 (control): rtl/pms_bank_sequencer.sv:77: u_sequencer.symbol_index[4] inverted ...

The core caught 27 of 30 and 19 of 20, as with the testbench before. The bank
caught 29 of 30 and 18 of 20. Its whole run of 07:44 on 2026-12-26 (run
record Bank sign-off), with the testbench before, caught 29 of 30 and 17 of
20 in the same draw, with the same survivors and with fault 96 (the target's
reset held low in its head data load) as a fourth. This run set that fault
aside by the command's rule for RAM-only changes and caught its
replacement, so the difference is the command's analysis and not the
testbench. Survivor 23, a bit of the target's response data, survives with
both testbenches and is not yet explained in Verification.

In Verilator every run simulates the same time as with the testbench
before (26 us to 139 us). The logs of ``workload`` and ``pilots`` are the
same line for line, but for the sign-off command's own reset figure, which
moves by the 1 ps of the pins, and the sweep places its beats at the same
offsets.

The six runs in the four-state simulator, seed 1, with the RTL from X::

  info: smallest offset of the frame's last beat from the rise whose arm counts for this superframe: 1
  ERROR cycle 172116: strobe trial at offset 3 is not clear of the beat threshold 1, so the rule does not decide it
  info: line 8's short frame 255 closed 16607 cycles after the rise of cmd_ready at its arm

The acceptance run on the final netlists of all three levels, from the
random start and from all ones::

  build: 1863 s (1400 s of it compiling), 6.7 GB peak, 3 compile jobs
  run workload from random:1: PASS in 145 s, 0.02 GB peak, 66 us simulated (93,273 clk cycles) at
    458.761 ns/s; lanes=4 read_cycles=8 crc_symbols=6 complete_symbols=7 cut_symbols=258 symbol_cycles=4096
  run workload from ones: PASS in 91 s, 0.02 GB peak, 66 us simulated (93,273 clk cycles) at
    743.460 ns/s; lanes=4 read_cycles=8 crc_symbols=6 complete_symbols=7 cut_symbols=258 symbol_cycles=4096
  acceptance: PASS

The netlists were copies of ``build/LEVEL/6_final.v`` (``pms_top`` written
at 05:32, ``pms_core`` at 05:16 and ``pms_bank`` at 04:14 on 2026-12-26),
with MD5 ``20c40905161a9975106fc21b7e49e8cc``,
``6011348dec6fc807d4552f3f3a72cd0d`` and ``bbf84834b89be008fdc0a63c4debc9f6``.
The first tone vector of every symbol left 100 cycles after its strobe, and
every later one in its scheduled cycle.

``make acceptance-fault-latency`` on that build::

  run workload from random:1: FAIL in 61 s, ...; read_cycles 8, the limit is 7
  acceptance: PASS every run failed on the fault and names 'read_cycles 8, the limit is 7', as it must

``make acceptance-fault``, a build of the same netlists with an inverter in
place of the buffer that drives ``pre_data[5]``::

  fault: BUFx2_ASAP7_75t_L driving pre_data[5] replaced by INVx2_ASAP7_75t_L
  build: 2040 s (1587 s of it compiling), 6.9 GB peak, 2 compile jobs
  run workload from random:1: FAIL in 36 s, ...; the first: ERROR cycle 59535: strobe 257 symbol 256
    line 0: crc a0511e5e, model ab54d286; testbench verdict: BENCH FAIL: 40 check(s) failed in run workload
  acceptance: PASS every run failed on the fault and names 'line 0:', as it must

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Before (commit fc353f4)
     - After (commit bcdcdf8)
   * - Verilator, six runs
     - pass
     - pass
   * - Beat threshold of the sweep in Verilator
     - -2 (a cycle early)
     - -1
   * - Four-state simulator, ``resets``
     - 10 strobe-gap checks fail
     - pass
   * - Four-state simulator, ``commands``
     - 5 sweep-offset checks fail
     - 1 check fails (threshold not bracketed)
   * - Four-state simulator, line 8's frame 255
     - closes 17,052 cycles after its arm (even)
     - closes 16,607 cycles after its arm (odd)
   * - Four-state simulator, other runs
     - pass
     - pass
   * - Acceptance, first tone vector after its strobe
     - 101 cycles, 100 expected
     - 100 cycles
   * - Acceptance verdict
     - fail, 40 checks, after 41,636 cycles
     - pass, 93,273 cycles

Not run or still failing
------------------------

* ``commands`` fails in the four-state simulator with seed 1, because its
  ``$urandom`` gives other pages and build times and the sweep measured no
  beat at -1 or 0. With ``+seed=2`` and ``+seed=4`` it passes there at -1.
  In Verilator it passes with seeds 1, 2 and 5 and fails with 3 (threshold
  between -1 and 0) and 4 (nothing measured between -2 and +149, and the
  check then judges line 7 against +149). The sweep's placement and the
  check's acceptance of a wide bracket are weaknesses of the testbench, and
  stay listed under Open failures in Verification.
* ``resets`` was also run from random start states (Verilator seeds 2 and 3
  and all ones, four-state seeds 2 and 3 of the design), and passed in each.
  No other run was repeated from other start states.
* The acceptance run used the top's final netlist of 05:32. A rebuilt top
  layout was in progress, and its netlist was not run.
* The acceptance harness keeps its clock delay option (``ACCEPT_CLOCK_SKEW``),
  which must now stay at 0. The lost read of the 50 ps run of the first
  acceptance record was not run again. Its likely cause, a command set by a
  process resumed by ``pclk`` less than the delay ahead of a ``clk`` edge, is
  reasoned from the 100 ps trial and not shown for that read.
* No timing, no four-state simulation of the netlists, and no scan, as in
  Verification, Acceptance on the routed netlist.
