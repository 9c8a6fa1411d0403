Bank sign-off after the ECO stage
=================================

The bank's second whole sign-off run (``signoff run signoff/pms_bank.toml -j
6``) read the final layout of commit 0e1af24: port registers clocked from
the tree, bit-ordered crossbar pins, port buffers and the ECO stage. It took
45 minutes.

::

  SIGNOFF FAIL pms_bank (not signed off): 23 passed; failed: gatesim, clocks;
  open: slack, electrical, record

``gatesim`` and ``clocks`` passed every item and failed only because the
pending list still named them, so both rows are gone. Against run 009:

============  ======================================  ======================================
Check         Run 009                                 This run
============  ======================================  ======================================
slack         -54.7 ps, 142 endpoints                 -23.0 ps, 479 of 20,690 endpoints
clocks        port skew 39.1 ps against 35.4 ps       pass
electrical    22 slew pins, 105 ports unbuffered      13 slew pins, 7 ports unbuffered
gatesim       assertions before reset (seed 3)        pass, 48 runs
drc, lvs      pass                                    pass
============  ======================================  ======================================

The worst setup path runs from ``treq_valid`` to the head data register
(``u_target.head_wdata[111]``), whose load enable the valid drives. The
slew misses are the inputs of the first level of the ``scan_en`` buffer
tree (440 ps against 320 ps at SS). The flow holds ``scan_en`` at 0 by case
analysis as mode ``func`` does, so its timer propagates no slew on that net
and no repair step sees it; the flow should leave the enable free. Seven
``treq_wdata`` ports lost the buffers that ``buffer_ports`` put on them to
timing repair. Neither fix was run, because the core and top sign-off runs
were due on the same layouts.

``record`` stays open: there is no row in runs/signoff.csv until a run is
clean enough to record.
