Crossbar slices in regions
==========================

The plan puts crossbar slices 1 and 2 in the 12 um channel beside the core
and slices 0 and 3 at the core's ends. The first top placement left them
free, and the placer spread slices 1 and 2 from the channel into the west
column north and south of the core. To hold them to the plan, each slice was
put in an inclusive region (slice 1 and 2 in the channel over the height of
their bank, slices 0 and 3 in 40 um of the column at the core's ends, the
aligner in the east strip), and the top was placed again from the same
netlist and partition views.

=====================  ===========  ===========  ==============  ============
Top placement          WNS (ps)     TNS (ps)     Placed cells    Mean move in
                                                                 legalization
=====================  ===========  ===========  ==============  ============
free                   -46.2        -858         26,154          0.9 um
slices in regions      -4,883.3     -434,306     34,921          6.4 um
=====================  ===========  ===========  ==============  ============

The channel has 9.5 um of rows between the halos, and each slice holds
about 640 um2 of logic whose grant fans out to 145 select bits. Held in that
strip, the select nets run the full height of the bank, the placer added
8,800 repair buffers, and the legalizer moved cells seven times as far.
The worst path ran from ``u_slice2.count[2][0]`` through the round-robin
grant. The regions were dropped: the slices stay free, and the floorplan
check does not judge where they stand.
