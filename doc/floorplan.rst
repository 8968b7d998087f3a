Floorplan and power grid
========================

Windhover-BHA is one flat block with ten SRAM macros along its north, south
and east edges, the signal pins on the west and north edges, and a supply
that enters only through ten TopMetal2 taps on the horizontal center line.
You build the layout up to placement with ``make place``. Each stage reads the
database of the stage before it and writes its own database with a DEF beside
it in ``build/layout``.

========= ================= ===============================================
Target    Stage output      Content
========= ================= ===============================================
floorplan ``1_floorplan``   outline, rows, tracks, pins, macros, scan flops
pdn       ``2_pdn``         rails, straps, macro grid, supply taps
place     ``3_place``       placed cells, scan chains, repairs
========= ================= ===============================================

The outline figures on this page come from the release 1.1 sign-off run
(runs/14_clean_signoff.rst), on the synthesized netlist with 34,934
standard cells and 7,262 flops (16 search lanes).

Outline
-------

The scan flops are swapped in after the floorplan, so the outline is sized
from the synthesized cell area with every flop counted as its scan flop
(sg13g2_sdfrbpq_1 is 63.5 µm² against 49.0 µm² for sg13g2_dfrbpq_1). The
core then holds the cells and the macros at 52% utilization, 1.3 times as
wide as tall, in whole rows of 3.78 µm and whole sites of 0.48 µm. The die
adds 10.08 µm at the sides and 11.34 µm at the top and bottom, so that the
core corner lies on the row grid and the tracks of every layer.

=================================== ============
Figure                              Value
=================================== ============
Cell area as synthesized            632,850 µm²
Cell area with scan flops           738,259 µm²
Macro area (8 × 512x32, 2 × 512x16) 728,378 µm²
Core (390 rows of 3,993 sites)      1,916.64 × 1,474.20 µm
Die                                 1,936.80 × 1,496.88 µm
Starting utilization                51.91%
North pin window                    566.7 µm
=================================== ============

The outline is accepted only if two rows of macros still fit. The north row
of three 416.64 µm macros with 40 µm between them is 1,329.9 µm long, and
with its 20 µm halo and a pin window of at least 400 µm it needs a core of
1,750 µm. The south row of four macros is 1,786.6 µm long. The floorplan
stage stops on either miss and writes the figures above to
``floorplan_area.rpt``.

Macros
------

Every macro keeps a 20 µm halo, so neighbours stand 40 µm apart. The rows
are cut 20 µm around each macro, which keeps cells out of the halos and out
of the channels between macros, so no soft blockages are needed there. The
macro origins are snapped to the track grid (0.48 µm in x, 0.42 µm in y),
which leaves each macro flush with its core edge to within one pitch. The
macro pins all lie on one edge, the bottom one in R0, and every pin edge
faces logic.

====================== ============================ =========== ==========
Macros                 Position                     Orientation Pins face
====================== ============================ =========== ==========
Bank 0, words 0 to 2   north edge, flush east       R0          south
Bank 1, words 0 to 3   south edge, flush east       MX          north
Bank 0, word 3         east edge, above center line MX          north
Signature, schedule    east edge, below center line R0          south
====================== ============================ =========== ==========

The east column is back to back across the center line: the bottom edge of
bank 0 word 3 and the top edges of the search macros stand 20 µm from it.
The signature macro is west of the schedule macro. The flow finds the macros
by master and instance name. Logger macros are ordered by bank and word (by
their index where the names give only one), and the search macros are told
apart by ``hist`` or ``sig`` and by ``sch`` in their names.

Pins
----

========================== ===== ====== =============================================
Pins                       Edge  Layer  Placement
========================== ===== ====== =============================================
clk_core, rst_core_n       west  Metal3 on the center line and one pitch below
s_axis_*                   west  Metal3 above clk_core, 4.2 µm apart
evt_*                      west  Metal3 below rst_core_n, 4.2 µm apart
test_*, pclk, presetn,     north Metal2 spread evenly over the window west of the
apb_*, irq (109 pins)                   north macro row, one track pitch multiple apart
========================== ===== ====== =============================================

Every pin sits on a track of its layer. Nothing is placed on the south or
east edge.

Power grid
----------

=================== ========================== ================================
Layer               Shape                      Use
=================== ========================== ================================
Metal1              0.44 µm rails              cell rows
Metal5              2 µm straps, 105.84 µm     horizontal ties between straps
Metal5 (macros)     4 µm straps, 20 µm         crosses VDD!, VDDARRAY!, VSS!
TopMetal1           5 µm straps, 60 µm a net   main vertical straps
TopMetal1 (west)    the same, offset 30 µm     doubles the straps, west 65%
TopMetal2           10 × 150 µm taps           the only supply pins
=================== ========================== ================================

The ten taps are centered on the horizontal center line of the die at
x = (i + 0.5)·W/10 with W the die width, VDD at even i and VSS at odd i. A
tap is 150 µm long, stretched at its ends where it would cut a strap of its
own net, and must cover at least two TopMetal1 straps of its net. With
straps of one net 60 µm apart, a 150 µm tap covers two or three of them,
and five or six in the west. The macro grid ties VDD! and VDDARRAY! to VDD
and VSS! to VSS through the Metal5 straps, which reach the TopMetal1 straps
that run over the macros.

The Metal5 straps lie on row centers, never over a rail. A strap over a rail
of the other net blocks the via stack from that rail to TopMetal1 and leaves
the rail unconnected. Their pitch is 28 rows, so every strap finds the same
free band. The doubled TopMetal1 straps cover the west 65% of the core, out
to x = 1,278 µm in a trial placement at 32 lanes; the straps follow the
core width. In that trial the correlator, the hot spot of the virus
workload, was placed between x = 405 µm and 1,303 µm (10th to 90th
percentile of its cells).

On the routed layout of release 1.2 the sign-off command measured a worst
static drop of 2.88 mV on VDD (0.24%) and 3.22 mV on VSS (0.27%) at the
virus workload's 75.46 mW (runs/18_clean_signoff.rst), with the worst
spots in correlator segment 6, north-west of the taps. The grid's worst
segment carries 0.591 of its DC current limit at 1.25 times that power.
The IR drop report has the maps.

Placement
---------

Global placement is wirelength-driven at a target density of 0.55, and no
cells are padded. From release 2.0 on it also keeps the cell density at 38%
or less under each TopMetal1 strap (40% until release 2.1), through
blockages with a density cap that are removed once global placement is
done. The via stack of a strap
leaves three vertical tracks in a gcell beneath it, and every global-route
overflow of releases 1.1 to 1.3, and of the first 130 MHz layouts, lay
under a strap of the dense part of the grid; the release 2.0 layout routes
globally with no overflow (runs/24_strap_density.rst). The scan chains are then stitched by location, every
signal port is buffered, tie cells are shared and the wide nets get planned
trees. The design is repaired for slew, load and setup on placement wires
before legalization, on the nets that break a limit or lie on a failing
path alone.

The hub beside the register file (the correlator's logic outside its ten
segments, and the register file itself) is the one crowded spot. On the
release 1.0 netlist, global route ends 152 tracks over the adjusted
capacity on 137 gcell edges there, mostly vertical on Metal2 and Metal4,
with free tracks on every such edge, and detailed routing leaves no
violation (the layout recovery record, section Global route without
padding). No region guides are used. In the trial placements the placer
put the correlator just above the center line, with its segment tiles in a
cluster rather than a serpentine. The event logic sits next to the event pins and the search
logic south of its macros. The APB interface lies in the x range of the
north pin window but about 500 µm below it, and its paths still meet
timing.

On the trial netlists at 32 lanes, two alternatives were run on the same
floorplan and grid and rejected:

================================ ========= ========== ======================
Placement                        WNS (ns)  TNS (ns)   Routing overflow
================================ ========= ========== ======================
Wirelength-driven (chosen)       +0.779    0.000      17 tracks on 17 edges
Timing-driven                    +1.050    0.000      875 tracks on 850 edges
Correlator in a west region      -1.379    -84.79     1,090 tracks on 931 edges
================================ ========= ========== ======================

Slack is the worst setup slack at the slow corner with scan flops, clock
gates, 5% OCV and 250 ps uncertainty, under ideal clocks. Overflow is that
of a global route over the placement, against the layer adjustments of the
flow settings. A region keeps every other cell out of it, so the event and
detector logic was pushed away from the west pins. Timing-driven placement
works with the scan flops in place. Over the six netlists synthesized while
the flow was built it gained 0.2 to 0.4 ns, but three times left over 800
tracks of overflow, where wirelength-driven placement never left more than
129.

Spare cells
-----------

The base layout carries 122 clusters of spare cells and the metal revision
ties (specification, section Spare cells and revision). The placement
stage puts them in, in two steps, before the scan chains are stitched:

1. Before global placement, a grid of clusters at a pitch of 140 µm is
   placed and fixed over the rows (``insert_spare_grid`` in
   ``flow/spares.tcl``). A grid point in a macro, its halo or the 30 µm
   band along the west and north core edges gets no cluster. Clusters are
   then added where a point of the rows, sampled every 15 µm, lies more
   than 140 µm from every cluster. In the release 2.3 layout that gives
   98 grid clusters and 22 added ones, mostly in the channels between the
   macros and along the south and east edges, and no point of the rows
   lies more than 138 µm from a cluster.
2. After global placement, one cluster is placed at the centroid of the
   interrupt registers of ``u_ctrl`` and one at that of its read-data
   registers, with the revision ties and their alternates beside the
   second, and all are fixed before legalization (``place_ctrl_spares``).
   ``u_ctrl`` has no region, so its registers are only known once global
   placement has put them.

A cluster takes the rows within 20 µm of its point and 22.5 µm on either
side, and puts each cell into a gap between TopMetal1 strap zones where
the cell fits one. Under the doubled straps of the west side the gaps are
7.6 µm wide, so the flip-flops there span a zone. Spare cells count in the
density under the straps like any other cell. With them, the density under
the straps rose from 29.0% to 29.8% at the cap of 40%, and one gcell edge
overflowed by a track, so the cap is 38%.

================================== ============================
Figure (release 2.3 layout)        Value
================================== ============================
Clusters                           98 on the grid, 22 added,
                                   2 at ``u_ctrl``
Spare cells and ties               2,636
Revision ties and alternates       8
Spare area                         39,079 µm² (1.38% of the core)
Starting utilization               51.93% without spares,
                                   53.31% with them
Farthest row point from a cluster  137.6 µm
================================== ============================

The starting utilization is the design's, measured as before from the
synthesized cells with scan flip-flops and the macros, and the spares add
1.38 points to it. The outline is unchanged since release 1.1, within the
die-area goal that release 1.0 set.

Checks
------

The flow stops with a non-zero exit on each of these faults up to placement:

* an endpoint that the constraints leave untimed, or an unclocked register;
* a constraint whose object pattern matches nothing;
* a macro that is not fixed, lies off the manufacturing grid or the track
  grid, lies outside the core, or stands within 40 µm of another macro;
* a supply pin that no net reaches, and a supply net whose shapes are not
  all connected.

``make layout-check`` holds the floorplan and placed databases to the
targets: starting utilization within one point of 52%, aspect ratio 1.3,
the halos, the macro positions, orientations and pin sides, the pin edges
and window, the ten taps, eight scan chains through every scan flop, and
signal routing on Metal1 to Metal5. ``make layout-picture`` draws
``build/layout/layout.png`` from the placed DEF.
