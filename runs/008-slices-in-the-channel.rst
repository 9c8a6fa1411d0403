Slices in the channel
=====================

The top's global route of run 007 stopped with 1,949 nets that must cross
the channel between the core and banks 1 and 2, where the router counts
1,366 tracks (GRT-1285). The placer had put most of slices 1 and 2 north
and south of the core and in the west strip, so the core's east-edge buses
for those slices run along the channel instead of across it.

As a trial, slices 1 and 2 were put in inclusive regions in the channel
(9.4 um wide between the halos), slice 1 beside the north half of the
core's east edge and slice 2 beside the south half, where the core's pins
for them stand. The floorplan log shows 1,753 cells in each group, but the
placed slices still spread over x 6 to 190 um and x 2 to 243 um, so the
groups did not hold the cells. Placed WNS fell to -1,930 ps (TNS -42.6 ns),
with single gates driving up to 61 fF:

::

  u_core/xreq_wdata[2208] -> u_slice1.treq_wdata[32]   -1929.67

The regions were dropped. Why the groups did not hold, and whether the
plan's 12 um channel can carry slices 1 and 2 at all, is still open; the
alternatives are to take the buses of slices 1 and 2 off the core's north
and south edges beside slices 0 and 3, or to route them over the core on
M7. The top therefore does not route yet.
