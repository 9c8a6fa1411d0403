First whole sign-off of the bank
================================

The bank was taken through clock tree, routing, fill, extraction and the GDS
merge by ``make gds-pms_bank`` at 8 threads (runs/007), and ``signoff run
signoff/pms_bank.toml`` ran on it whole at 6 cores, with the RTL of commit
2b94171 and a testbench being extended in the working tree. It took 41
minutes. The verdict is SIGNOFF FAIL, with 19 checks passed.

Passed: lock, size (27,283 synthesized cells of 90,000 planned), design,
crossings, lvs, grid, parasitics, corners, placement, equiv, macros, routing,
power (175.6 mW), rtl, exceptions, constrained, sdc, ir and drc (the deck ran
on 137 of the die's 684 windows).

::

  FAIL  slack        setup/func/SS: -0.054697 ns, treq_wdata[104] to u_target.g_entry[0].wdata[104]
                     142 of 20696 endpoints miss, by 5.448 ns in all
  FAIL  clocks       port_skew/func/SS/clk: 0.039134 ns (at most 0.03538), 96 of 1065 port registers over
  FAIL  electrical   slew/func/SS: 22 pins over; worst load_slew10291/A 0.4619 ns (at most 0.32)
                     port_buffers: 105 ports meet logic with no buffer or pad between
  FAIL  gatesim      from a random start (seed 3): pms_aligner phase_in_range and pms_superframe
                     sync_flag assertions fire before the reset has reached them
  FAIL  structure    unread_input: test_mode
  FAIL  bench        run resets: a strobe-gap check then being added to the testbench
  ERROR coverage, mutants (the same run), record (no runs/signoff.csv row yet)

The causes, and what follows:

- Slack and port skew: the request queue's entry registers take
  ``treq_wdata`` straight from the input pins, so the hold buffers that the
  0 ps minimum input delay needs eat into the 440 ps maximum. The entry
  registers are also the port registers whose clock arrival spreads past
  sign-off's 30 ps bar. A port register ahead of the queue, or a budget
  split that leaves the bank more of the leg, is the fix to try.
- Electrical: the flow inserts no buffer at the partition's ports, and the
  ``scan_en`` tree and a few repair buffers drive long nets. The flow needs
  port buffers and a slew margin in repair.
- Gatesim: RTL assertions are disabled only while the local reset is
  unknown or high; from a two-state random start the reset can read 0 before
  it has acted. They need a guard that waits for the first reset.
- Structure: the unread ``test_mode`` input is now listed under
  ``[[allow]]`` with its reason.
