===========================
Mweelrea-PMS timing budgets
===========================

Mweelrea-PMS is timed level by level: the top ``pms_top``, the framer core
partition ``pms_core`` (``u_core``) and the table bank partition ``pms_bank``
(``u_bank0`` to ``u_bank3``). Setup is met at SS (0.63 V, 100 C) and hold at
SS and FF. Cells and nets take a 5% on-chip variation derate, early and late.
The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) have a typical view
only, so their cell delays take 10% each way. Every port delay counts from the
mean clock arrival at the level's own registers, through the sign-off helper
``at_mean_arrival``, so clock insertion delay cancels between the levels.

Each level has one SDC for mode ``func`` and one for mode ``shift``, arranged
by clock and then by interface. The sign-off configuration of each level
repeats the budgets below as its port limits, so that a looser SDC fails.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Levels
   * - ``clk``
     - 707.6 ps
     - 10 ns
     - every level
   * - ``pclk``
     - 10 ns
     - 10 ns
     - top only (APB bridge and its synchronizers)

Uncertainty is 21 ps for setup and 8 ps for hold on both clocks in both
modes. ``clk`` and ``pclk`` are asynchronous. In mode ``func``, ``scan_en`` and
``test_mode`` are held at 0 by case analysis, and in mode ``shift`` both are
held at 1, which opens every clock gate and makes the reset pins bypass their
synchronizers.

Outside drivers and loads
-------------------------

Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included. Outputs of
the top carry 8 fF, a neighbour block's pin and about 40 um of wire at
0.18 fF/um. Outputs of a partition carry 4 fF, a top cell's pin and about
20 um of wire. The bank's scan outputs carry 40 fF and a slew limit of
160 ps at the pin: at the top, bank 3's scan outputs run up to 141 um along
its south edge to the east strip with no site for a repeater (27 to 34 fF
with the top's port buffer), and half of that port buffer's 320 ps input
limit is left to the wire's own resistance (runs/026).

A partition's timing views must be written with the global Tcl variable
``sdc_for_views`` set to 1 before the SDC is read. The SDC then leaves out
``set_driving_cell``, which the view writer would otherwise count into every
arc (about 25 ps on this kit), making the top read hold from the view as
better than flat timing does.

Leg model
=========

A leg runs from a launching register to a capturing register and has
707.6 - 21 = 686.6 ps in mode ``func``. Where a leg crosses a partition edge,
the budget splits this time into an outside share (the port delay in the
partition's SDC) and an inside share (what is left for the partition).

Estimates are built from the following figures, read from the kit's SS RVT
Liberty with OpenSTA at 40 ps input slew. The 5% late derate is applied to
each side's sum of delays, and not to the setup time.

.. list-table::
   :header-rows: 1

   * - Element
     - Delay (ps)
   * - Clock to output of ``SDFHx1`` or ``DFFHQNx1``, light load
     - 68
   * - ``BUFx4`` driving 2 fF, 5 fF, 8 fF
     - 51, 56, 61
   * - One gate level (``AND2x2`` 44, ``AO22x1`` 59, at 3 fF)
     - 50
   * - Setup of ``SDFHx1``
     - 40
   * - Repeated wire on M5 and M6 (``BUFx6f`` every 100 um)
     - 0.7 per um

The wire figure comes from the platform's M6 resistance and capacitance
(11.9 ohm/um, 0.176 fF/um): a ``BUFx6f`` stage driving 100 um takes 52.5 ps
plus 10.5 ps of wire, 0.63 ps/um, rounded up.

Three estimates recur.

.. list-table::
   :header-rows: 1

   * - Path
     - Sum (ps)
     - Derated, with setup (ps)
   * - Registered input, inside: input buffer, enable and synchronous reset gates, setup
     - 56 + 100
     - 204
   * - Registered output, inside: clock to output, output buffer
     - 68 + 56
     - 130
   * - Top register driving a pin 60 um away: clock to output, buffer, wire
     - 68 + 56 + 42
     - 174

Two rules give the split.

1. Equal split. The time left after both estimates is shared equally, and the
   port delay is rounded to the nearest 5 ps.
2. Edge register. Where the plan places the port register at the partition's
   edge to protect a longer leg behind it, the inside share is its estimate
   plus 40 ps (30 ps for sign-off's bar on port register skew and 10 ps of
   wire), and the outside takes the rest, rounded down to 5 ps.

The core's bearer and command ports follow the top's budgets instead (see
below). Minimum delays follow from the shortest leg that the top can drive
into a pin (see Minimum delays).

Minimum delays
--------------

A partition's minimum input delay is the earliest that the top can change the
pin after the mean register clock arrival. Every partition input except the
core's bearer and command links comes from a top register: a slice register,
the last stage of a reset or strobe pipeline, or a register file copy. Such a
leg takes at least the following at FF with the 5% early derate.

.. list-table::
   :header-rows: 1

   * - Element
     - Delay (ps)
   * - Clock to output of ``SDFHx1`` (LVT, light load), from the top's FF hold report
     - 30
   * - Shortest wire and buffer from the register to the pin
     - 10
   * - Less the skew allowed between the top's launching register and the partition's mean
     - -15
   * - Minimum input delay
     - 25

The top's own timing, which reads each partition through its views, holds the
skew allowance, because a view's hold arcs carry the partition's inside
requirement from its clock pin. Flat timing checks the sum. On the layouts of
commit 3945865 flat timing read at least 67 ps of hold slack at FF on every
path from the top into a bank, with the minimum at 0, so the banks carried
more hold cells than any leg needs.

The core's bearer and command inputs come straight from the top's input pins
through a port buffer, and the top's minimum input delay there is 0 (the
specification's port budgets), so they keep 0. Flat timing read 3.8 ps of hold
slack on ``bearer_valid`` at FF. Every minimum output delay stays at 0. A
partition's output register launches at least 30 ps after its clock, and
every output goes to a top register, whose hold the top times through the
view.

Top
===

The top's port budgets are the specification's and are used as they stand.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``bearer_valid``, ``bearer_line``, ``bearer_data``, ``bearer_ready``
     - ``clk``
     - 283
     - 283
   * - ``cmd_valid``, ``cmd_last``, ``cmd_data``, ``cmd_ready``
     - ``clk``
     - 318
     - 318
   * - ``sym_strobe``
     - ``clk``
     - 248
     -
   * - ``pre_valid``, ``pre_sync``, ``pre_tone``, ``pre_data``
     - ``clk``
     -
     - 354
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - ``pclk``
     - 4000
     - 4000

Crossings and asynchronous inputs
---------------------------------

No crossing is cut with a clock group or a full false path. Each keeps a
``set_max_delay -ignore_clock_latency`` bound and loses only its hold check.

.. list-table::
   :header-rows: 1

   * - Paths
     - Scheme
     - Bound in ``func`` (ps)
     - Bound in ``shift`` (ps)
   * - ``rst_n`` to its synchronizer (``u_reset.u_rst_sync``)
     - reset, two flops in ``clk``
     - 707.6
     - 10,000
   * - ``presetn`` to its synchronizer (``u_reset.u_preset_sync``)
     - reset, two flops in ``pclk``
     - 10,000
     - 10,000
   * - ``pclk`` to ``clk``: request ``u_apb.req``, held fields ``u_apb.req_addr``, ``req_write``, ``req_wdata``
     - four-phase handshake, held data
     - 707.6
     - 10,000
   * - ``clk`` to ``pclk``: ``u_regfile.ack``, ``clk_ready``, ``irq``, held ``ack_rdata`` and ``ack_error``
     - four-phase handshake, held data, levels
     - 10,000
     - 10,000

Each bound is one period of the capturing clock. Held data launched with its
request then settles before the synchronized request (two or more periods of
the capturing clock later) lets the capturing register take it. In mode
``shift`` the reset pins reach their domains' registers directly through the
``test_mode`` bypass, so the bound is one shift period there.

The placement of registers that drive partition inputs follows from the
partition budgets below. A top register that drives a bank input with a
380 ps outside share must stand within about 340 um of the pin
((380 / 1.05 - 124) / 0.7). This holds the last stage of the reset and strobe
pipelines, and the register file's copy of ``cfg_last_tone`` for each bank
(``cfg_last_tone_bank``), beside its bank. Bank 3 lies about 600 um from the
register file, so its copy cannot stay in the register file. The write leg
into a copy beside the bank is a top leg of its own and fits (about 605 ps for
600 um).

Framer core
===========

The core's ingress registers take the bearer and command links straight from
the top's port buffers, which stand between the west pins and the core. The
core's budget is then the top's budget plus that buffer. A ``BUFx4`` driving a
few um of wire and the core's pin (about 2 fF) takes 51 ps, 53 ps derated, and
60 ps is allowed on inputs. Outputs allow 70 ps for ``BUFx4`` into the top's
8 fF port load (61 ps, 64 ps derated). The ready outputs come from core
registers.

The command inputs, and since the layouts of commit be7746c the bearer
inputs too, carry 95 ps in place of 60. The top's flow on those layouts,
with 60 ps for the bearer link, missed setup by 11.4 ps from
``bearer_data[15]`` into the core and hold by 10.7 ps on ``bearer_valid`` in
the same paths, so no hold cell could be added there. With 60 ps, the top's sign-off
on the layouts of commit 0e1af24 (runs/014) missed setup by 30.1 ps from
``cmd_valid`` into the core, timed through the core's view, while flat timing
of the same layouts met it by 0.1 ps. The 60 ps held the port buffer (19 ps
there) but not the on-chip variation of the top's clock tree where the launch
reference and the core's clock pin part (5% of about 0.58 ns late and of
0.33 ns early, 46 ps), nor the core's registers standing about 24 ps ahead of
the top's mean. 20 ps for the buffer, 46 ps for the derate and the tree's
30 ps skew bound give 95 ps.

Every other core port is registered on both sides, and its budget follows the
equal split. The settings and ``stat_addr`` then take 385 ps in place of 395,
because with 395 the core's sign-off missed setup by 1.3 ps from
``stat_addr[1]`` into the status block (runs/015), while flat timing read at
least 19.3 ps of setup slack on every path from the top into the core.

.. list-table::
   :header-rows: 1
   :widths: 26 6 30 8 8 8 8

   * - Ports
     - Dir
     - Outside leg
     - Outside (ps)
     - Inside (ps)
     - Delay (ps)
     - Inside share (ps)
   * - ``bearer_valid``, ``bearer_line``, ``bearer_data``
     - in
     - top pin, port buffer, top clock tree (see below)
     - 283 + 95
     - 204
     - 378
     - 308.6
   * - ``bearer_ready``
     - out
     - port buffer, top pin
     - 283 + 70
     - 130
     - 353
     - 333.6
   * - ``cmd_valid``, ``cmd_last``, ``cmd_data``
     - in
     - top pin, port buffer, top clock tree (see below)
     - 318 + 95
     - 204
     - 413
     - 308.6
   * - ``cmd_ready``
     - out
     - port buffer, top pin
     - 318 + 70
     - 130
     - 388
     - 298.6
   * - ``xreq_valid``
     - out
     - slice arbitration into its request register (edge 1)
     - 539
     - 130
     - 550
     - 136.6
   * - ``xreq_write``, ``xreq_addr``, ``xreq_wdata``
     - out
     - slice entry and winner multiplexers into its request register (edge 1), 30 um
     - 220
     - 130
     - 450
     - 236.6
   * - ``xreq_credit``
     - in
     - slice credit register, 30 um
     - 152
     - 309
     - 265
     - 421.6
   * - ``xrsp_valid``, ``xrsp_tag``, ``xrsp_data``
     - in
     - slice response register (edge 7), 30 um
     - 152
     - 361
     - 240
     - 446.6
   * - ``rst``, ``strobe``
     - in
     - last pipeline stage beside the core
     - 174
     - 99
     - 380
     - 306.6
   * - ``cfg_last_tone``, ``cfg_pilot_seq``, ``stat_addr``
     - in
     - register file, 100 um
     - 204
     - 99
     - 385
     - 301.6
   * - ``stat_data``
     - out
     - read word select (two levels), 100 um
     - 219
     - 130
     - 390
     - 296.6
   * - ``cfg_busy``, ``event_pulse``
     - out
     - write check and interrupt status (three levels), 100 um
     - 271
     - 130
     - 415
     - 271.6

The inside estimates that differ from the recurring ones are these. A credit
return updates the initiator's credit count (four levels, 309 ps with buffer
and setup). A response is matched by tag and selected from four slices (five
levels, 361 ps). Inputs that are registered on entry with no gate in front
need the buffer and setup alone (99 ps).

The slice's outside estimate comes from a trial synthesis of
``pms_xbar_slice`` alone at SS with RVT, LVT and SLVT cells and no wires. Its
longest path from ``in_valid`` to the request register is 466 ps, because the
round-robin grant is computed from requests that arrive in the same cycle.
With the derate, 28 ps of setup and 30 um of wire it is 539 ps, which leaves
17.6 ps of the leg for both sides' margins. This is the tightest leg that
crosses a partition edge.

The request's write flag, address and data take the grant only as a
multiplexer select, so in the slice they pass the entry and winner
multiplexers alone (three levels, 220 ps with wire and setup). Their budget
therefore gives the core 100 ps more than the valid's. The core's request
registers sit about 400 ps down a clock tree, where the 5% derates open 40 ps
between launch and capture that the common path returns only in part, and the
data leaves through a buffered wire to its pin (runs/011).

Table bank
==========

The bank's longest legs are inside it. From the port registers at the west
edge to the channel registers beside the far SRAMs is about 340 um on M6
(edges 2 to 3 and 5 to 6 of the crossbar read, Mweelrea-PMS plan, section
Crossbar read latency). That leg takes about 519 ps (68 + 238 + 150 of
arbitration, derated, with setup), so a port register that drifted more than
about 230 um from the edge would break it. The crossbar ports therefore follow the edge-register rule,
and so do the lane outputs, which are registered at the east edge beside the
aligner registers in the top's east strip.

With a minimum delay of 0 ps, each request input needed about 30 ps of hold
buffers at FF ahead of its port register, which took 100 to 140 ps at SS and
are not in the inside estimate (runs/011). The minimum is now 25 ps (see
Minimum delays).

The request inputs carry 400 ps in place of the edge-register rule's 440. With 440,
the bank's sign-off missed setup by 26.6 ps from ``treq_valid`` into the head
register (runs/015), while flat timing on the same layouts read at least
106.1 ps of setup slack on every path from the top into a bank (runs/016
layouts). Moving 40 ps inside leaves the top's leg at least 66 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 6 30 8 8 8 8

   * - Ports
     - Dir
     - Outside leg
     - Outside (ps)
     - Inside (ps)
     - Delay (ps)
     - Inside share (ps)
   * - ``treq_valid``, ``treq_write``, ``treq_addr``, ``treq_wdata``, ``treq_tag``
     - in
     - slice request register (edge 1) beside the west edge, 60 um
     - 174
     - 204
     - 400
     - 286.6
   * - ``trsp_valid``, ``trsp_tag``, ``trsp_data``
     - out
     - slice response register (edge 7), 60 um
     - 137
     - 130
     - 515
     - 171.6
   * - ``treq_credit``
     - out
     - slice credit count (three levels), 60 um
     - 242
     - 130
     - 515
     - 171.6
   * - ``map_valid``, ``map_sync``, ``map_phase``, ``map_tone``, ``map_data``
     - out
     - aligner register in the east strip, 14 um
     - 103
     - 130
     - 515
     - 171.6
   * - ``rst``, ``strobe``, ``cfg_last_tone``
     - in
     - last pipeline stage, or the per-bank copy of the setting
     - 174
     - 99
     - 380
     - 306.6

Scan ports
==========

In mode ``func`` a partition's scan ports keep a budget of 200 ps in and out.
A chain's first or last flop can lie anywhere in the partition, up to about
400 um from its pin, which takes 68 + 56 + 280 ps, 424 ps derated, and 464 ps
with the setup of the first flop. The inside share of 486.6 ps covers it. The
timing views then carry the scan arcs, and the top cuts them in mode ``func``
(see Exceptions).

Mode shift
==========

In mode ``shift`` every port of every level has 4 ns in and out, 40% of the
10 ns period, and the bank's inputs from top registers keep their minimum of
25 ps (see Minimum delays), because the same registers drive them in both
modes. With 0 there, the bank's sign-off on the layouts of commit be7746c
missed hold in mode ``shift`` at FF by 0.9 ps from ``treq_wdata[91]``.
Delays count against ``clk`` or, for the last top chain (``scan_in[135]``
and ``scan_out[135]``, the ``pclk`` registers), against ``pclk``. The longest shift
leg, from a scan pin on the south edge of the die to a chain head in bank 0,
is about 1.1 mm or 800 ps, well inside the 6 ns left to either side.

Exceptions
==========

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels and mode
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - all, both modes
     - the value that each mode holds them at
   * - ``set_timing_derate`` of 10% on the SRAM cells
     - partitions, both modes
     - the SRAM views are typical only
   * - ``set_false_path`` from ``scan_in`` and to ``scan_out``
     - top, ``func``
     - with ``scan_en`` at 0 no flop selects its scan input, and the scan outputs are read only while shifting
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - top, both modes
     - asynchronous reset pins
   * - ``set_max_delay`` and ``set_false_path -hold`` between ``clk`` and ``pclk``
     - top, both modes
     - handshake crossings with held data

The top's scan cuts in mode ``func`` are false paths inside ``clk`` (and ``pclk``
for the last chain). They cannot be timed at the top in this mode, since a
chain of bank 0 runs from a pin on the south edge across the die. The cut from ``scan_in`` rests on the equivalence check in
functional mode, which holds ``scan_en`` at 0 and leaves ``scan_in`` free, so
it shows that no register's next state depends on ``scan_in``. The cut to
``scan_out`` rests on the specification alone (Mweelrea-PMS interface, section
Scan), which gives the scan outputs a meaning only in mode ``shift``. No test
covers it.

Open points
===========

.. list-table::
   :header-rows: 1

   * - Point
     - Figure
     - Consequence
   * - Core request leg into the slice arbitration
     - 539 ps outside and 130 ps inside of 686.6 ps
     - 17.6 ps of margin in all, before port register skew. The leg is at
       risk until the core and slice are placed; the split may move once
       placed figures exist.
   * - ``cfg_last_tone`` to banks 2 and 3
     - about 571 ps from the register file to bank 3, against 380 ps
     - each bank's copy of the setting must be placed beside its bank
   * - Partition timing views
     - one view, at SS, so far
     - the top needs a view for each of SS, TT and FF, each written in a
       session with that corner alone
   * - Budgets against the mean arrival of each level
     - not measured
     - the difference between a partition's insertion delay and the top's
       mean arrival shows only in flat timing across the levels
