Spare cells and metal revision in the base layout
=================================================

Layouts at 7.692 ns with the spare clusters and the metal revision ties of
release 2.2, each built from synthesis to the final database (``make
final``, 8 threads) and read with the spare check (``make spare-check``),
the strap density report (``make strap-density``), the congestion report of
the global route and the flow's timing reports. Four of the variants
(marked scratch) were built in scratch copies of the checkout with one
setting changed and were not kept.

======================================= ========== ========= ============= =========== ==================================
Layout                                  Clusters   Spare     Global route  Setup,      Spare check
                                                   area µm²  overflow      flow (ns)
======================================= ========== ========= ============= =========== ==================================
release 2.1                             none       none      none          +0.196
150 µm grid, strap cap 40%              80 + 2     25,913    1 edge        +0.364      not yet written
150 µm grid, strap cap 38%              80 + 2     25,913    none          +0.312      rows up to 340 µm from a spare,
                                                                                       the spare reset inverted
revision on library ties                80 + 2     25,913    1 edge        +0.251
clusters added where rows lie out of    142 + 2    45,705    2 edges       +0.207      passes
reach, 150 µm grid
140 µm grid (98 + 22 added)             120 + 2    38,839    2 edges       +0.210      passes
scratch: strap cap 36%                  120 + 2    38,839    1 edge        +0.297
scratch: Metal2 reserve 0.33            120 + 2    38,839    1 edge        +0.218
scratch: strap margin 1.8 µm            120 + 2    38,839    2 edges       +0.260
scratch: strap margin 2.4 µm            fails: no room for the u_ctrl interrupt cluster
ties nearest their pins                 120 + 2    38,839    5 edges       +0.249      passes
u_ctrl clusters with three MUX2         120 + 2    38,875    2 edges       +0.244      twice the trial's MUX2 lies
                                                                                       186 and 211 µm from irq_core and
                                                                                       irq_status
u_ctrl clusters with twice the trial's  120 + 2    39,079    3 edges       +0.211      passes
cells (release 2.2)
======================================= ========== ========= ============= =========== ==================================

Setup is the flow's own figure at the slow corner after the routed repair
(``final_timing.rpt``). Overflow counts the gcell edges over the adjusted
capacity at the end of the global route stage.

What the spare check found
--------------------------

The first grid took the grid points of a 150 µm pitch that fall on rows,
one phase for the whole core. The south macro row and the channels between
the macros remove whole rows of points, and the check found 806 cells more
than 180 µm from some kind of spare, the worst at (18.5, 104.0) µm, 308 to
339 µm away. The grid now starts half a pitch from each core edge, and
clusters are added at the row points that stay farther than the pitch from
every cluster (22 of them, in the channels and along the south and east
edges). At a 150 µm pitch with a reach of 140 µm that took 44 added
clusters, since the middle of every grid square lies 150 µm from its
corners; a 140 µm pitch with the same reach takes 22, and the farthest row
point then lies 137.6 µm from a cluster.

The check also found the spare flip-flops on the inverted core reset. The
reset reaches the registers in both polarities (an ``sg13g2_inv_16``
behind the reset multiplexer), and the flow had followed the reset pin up
through inverters as well as buffers. It now follows buffers alone.

With one u_ctrl cluster at the centroid of all 43 interrupt and read-data
registers, the 32 read-data registers pulled it about 100 µm away from the
interrupt registers, and twice the ECO's AND gates lay 207 µm from
``irq_core``. There is now one cluster at each group's centroid. The trial
(runs/31_eco_trial) then took three multiplexers where the u_ctrl cluster
had two, so each u_ctrl cluster now holds twice the trial's cells alone,
and the plan file of the check (``scripts/spare_plan.toml``) lists what
the trial took. The distance from ``irq_core``, ``irq_status`` and
``reg_rdata[5]`` to twice those cells is 121, 103 and 106 µm.

The revision bits
-----------------

Closing the borders of the revision bit's module in synthesis
(``set_keep_hierarchy -ports``) kept the bits as nets, but that mode
changes how the whole design is built: the same RTL gave 35,370 cells
against 35,035, and a ``-ports`` on any other small module did the same
(35,350). A ``dont_touch`` on the bit nets did not hold a constant (the
nets lost their names). The bits now come from ``sg13g2_tiehi`` and
``sg13g2_tielo`` cells instantiated in the wrapper, as the clock gates are,
which synthesis keeps as drivers: 35,164 cells, within the spread that any
RTL change gives this synthesis.

Global route
------------

Every overflowing edge of these layouts lay under a TopMetal1 strap (the
via stack leaves 3 to 5 vertical tracks in a gcell there), on Metal2 or
Metal4, one track over the adjusted capacity, and in every case the router
ended its extra rounds with "all have free tracks": no edge was short of
real tracks, and detailed routing left no violation. Which edge overflows
moves from layout to layout (correlator segment 1, the event queue,
segments 6 and 7). The cap on the cell density under the straps went from
40% to 38%, which brought the density under the straps back to release
2.1's 29.0% and cleared the overflow of the first grid; the later layouts
did not get back to none with a cap of 36%, a Metal2 reserve of 0.33 or a
wider margin around the straps, so the release keeps 38% and the
remaining edges are an open item.

Strap density on the release layout (``make strap-density``)::

    strap density: cell density under straps 29.3%, elsewhere 47.4%, overall 42.2%

Scan
----

The 248 spare flip-flops join the seven clk_core chains, which now hold
1,059 or 1,060 flip-flops. ``make scan-shift`` loads 1,124 ones at the end
(the longest chain and 64) and passes on every layout above, and the
planted scan-enable gate case fails on 8 of 8 ports as it must::

    scan shift: FAIL: 8 of 8 ports lose their last bit
    own-checks-fail: scan-gate: failed as it must
