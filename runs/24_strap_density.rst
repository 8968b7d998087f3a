Global route overflow under the TopMetal1 straps, cleared
==========================================================

Two layouts at 7.692 ns, each built to global route (``make groute``, 8
threads, build folders of their own), and the second also to the final
database and judged by the sign-off's timing checks.

* Run 23, commit 9323a29: scan output gating in scan stitching, the clk_core
  period from the configuration's mode, the two-cycle REF readback, the
  flow at 7.692 ns.
* Run 24, commit b10cf97: the same, with the cell density capped at 40%
  under every TopMetal1 strap during global placement
  (``flow/place.tcl``).

Both were built from these commits' files before they were rebased onto the
record of runs/23; the rebase changed no file that the layout reads.

The cause
---------

runs/22_grade130_start found every overflowing gcell edge under a TopMetal1
strap of the dense part of the grid. Each strap joins the Metal1 rails
through a via stack as wide as the strap (5 µm), which takes the vertical
Metal2 and Metal4 tracks beneath it and leaves a vertical capacity of 3 in a
7.2 µm gcell. The edges that the global router's congestion report lists
were all under a strap in run 22 (4 of 4), in run 23 (3 of 3) and in the
115 MHz layout of commit f43216b (2 of 2, one of them the edge above
segment 1's reference words at x = 936 µm that every layout since release
1.1 has had).

Global placement spread the cells evenly over the straps and the rows
between them. ``scripts/report_strap_density.tcl`` on the placed databases
(rows that no macro crosses; cells without fill)::

    run 23: cell density under straps 41.3%, elsewhere 39.3%, overall 39.9%
    run 24: cell density under straps 29.0%, elsewhere 44.5%, overall 40.1%

The fix is a placement blockage with a density cap of 40% over each strap,
1.2 µm past its edges (104 straps), for global placement only: the detailed
placer took such a blockage as a full one and failed to legalize (DPL-0036,
181,113 µm² of cells without room) in the first try, so the blockages are
removed once global placement has run.

.. image:: 24_place_before.png
   :width: 45%

.. image:: 24_place_after.png
   :width: 45%

Results
-------

============================== ================= =================
Figure                          run 23            run 24
============================== ================= =================
placement, worst setup (flow)   -0.072 ns         -0.084 ns
placement, setup TNS (flow)     -0.307 ns         -0.391 ns
clock tree, setup (flow)        +0.068 ns         +0.080 ns
global route, setup (flow)      +0.147 ns         +0.165 ns
global route overflow           10 tracks on 10   none
                                gcell edges
============================== ================= =================

Run 24 was the first layout at 7.692 ns with no overflow and timing in
reach, so it went on to detailed routing, which ended with no violation
and no antenna violation. The flow's final timing read +0.196 ns setup at
the slow corner and +0.089 ns hold at the fast one. The sign-off's timing
checks on its final DEF::

    signoff run signoff/windhover_bha_130.toml --only slack,electrical,clocks
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.692 setup_slack_ns=0.17587 hold_slack_ns=0.092981

    signoff run signoff/windhover_bha.toml --only slack,clocks
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8.695 setup_slack_ns=1.1789 hold_slack_ns=0.092981

The worst setup path at 7.692 ns (func, slow corner) runs from the clock
pin of record bank 2's macro to its read register: 6.749 ns from ``A_CLK``
to ``A_DOUT[24]``, two inverters placed by setup repair, and the register's
setup of 0.374 ns, with the macro clocked 0.12 ns ahead of the register;
slack +0.176 ns. The next four are read registers of record banks 4, 2
and 0 (+0.242 to +0.259 ns).

What this decided
-----------------

* The density cap under the straps goes into the flow. It clears the one
  edge that every layout since release 1.1 carried, at its cause, and the
  layout reaches detailed routing with no overflow.
* The layout closes at 7.692 ns by placement and repair, so no RTL change is
  needed for the grade.
