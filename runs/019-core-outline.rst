Core outline for 64% utilization
================================

The core's floorplan is sized from the synthesized cell area, a growth
factor for what placement adds, and the 64% target. With a growth factor of
1.20 the core stood 278.64 um high (core area, 75.168 um wide) and placement
filled 65.1% of it, against the specification's 64%. The floorplan check
passed, because it accepted 2 points either way.

The check now holds utilization within half a point. On the old outline
(layout of run r1 in runs/018, before the outline changed) it failed::

  FAIL utilization            65.10% of the core, target 64% within half a point

Placement grew the synthesized cells (9,926 um2 with 1,404 um2 of SRAMs) by
23.2%. The core's height is rounded up to a step of 2.16 um, and a growth
factor of 1.232 would round it up to 285.12 um, a die 289.44 um high, over
the die area goal of 23,000 um2 (79.488 x 289.44 = 23,007 um2). A growth
factor of 1.225 gives 282.96 um of core, a die of 79.488 x 287.28 um
(22,835 um2).

=====================  ====================  ====================
Figure                 Growth 1.20           Growth 1.225
=====================  ====================  ====================
Core area              75.168 x 278.64 um    75.168 x 282.96 um
Die                    79.488 x 282.96 um    79.488 x 287.28 um
Placed utilization     65.10%                64.24%
Floorplan check        fail (half a point)   pass
=====================  ====================  ====================

The top places the core at mid-height, so it moved 2.16 um down, and its
east-edge slice pins, which count from the core's corners, moved 2.16 um
outwards at each end, closer to the banks' pins that they face.
