Placement at 16 lanes
=====================

The flow through placement (``make place``, 4 threads) ran on the 16-lane
netlist of commit a774254: synthesis, floorplan with the scan swap, power grid,
global placement, scan stitching, repair and detailed placement.

.. image:: 02_placement.png

The outline comes from the synthesized area with every flop counted as its
scan flop, at 52% starting utilization.

========================================== ================
Figure                                     Value
========================================== ================
core width x height                        1,936.32 x 1,489.32 um
die width x height                         1,956.48 x 1,512.00 um
starting utilization                       52.09%
utilization after placement and repair     53.5%
north pin window                           595.8 um
worst setup slack, slow corner             +0.625 ns
setup TNS, slow corner                     0.000 ns
worst hold slack before the clock tree     -0.576 ns (A_BIST_DIN of a logger macro)
global route estimate                      389 gcell edges over the adjusted capacity by 494 tracks, all with free tracks
========================================== ================

The setup target at placement is -0.43 ns (5% of the period) with scan
flops, clock gates, 5% derates and 250 ps uncertainty; the placed design
meets the clock itself with ideal clocks. The hold misses are left for the
stage after the clock tree, where the clock arrival at the macros is known.
The equivalence check of the placed, stitched netlist against the RTL proved
it equal, and the early sign-off passed lock, sdc (21 items), constrained
(19) and exceptions (3). The floorplan check passed every item.

The densest estimate is at about (700, 910) um, just above the center line,
where register-file and correlator nets cross; it is one or two tracks over
a capacity of 20 in a few gcells and is watched at global routing.
