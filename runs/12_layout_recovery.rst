Layout recovery
===============

This run takes the release 1.0 RTL and netlist through the layout flow with
the repairs limited to what a limit or a failing path needs. The
synthesized netlist is that of the clean sign-off run (38,709 cells,
unchanged byte for byte by the new flow constraints). ``make gds`` ran on
8 threads, then ``signoff run signoff/windhover_bha.toml --only
slack,electrical,clocks --out build/so_final -j 8``, ``make clock-check``,
``make cell-count``, ``make layout-check``, ``make equivalence`` and ``make
scan-shift``. All passed::

    PASS  electrical   19 of 19 items passed, 63 s
    PASS  slack        42 of 42 items passed, 63 s
    PASS  clocks       16 of 16 items passed, 126 s
    figures: period_ns=8.695 setup_slack_ns=0.74598 hold_slack_ns=0.090608

Every idea below was judged on the placement, clock tree or global route
database before the one routed run.

Scan enable tree
----------------

Setup repair at placement sized and buffered every net of the design for
area as well as slack, and it took the planned buffer trees as it found
them. It rebuilt 469 cells of the scan enable tree into inverter pairs
(``rebuffer`` cells), although both sign-off modes hold ``test_scan_en``
constant and the flow gives it 24 ns. Design repair split 120 more. The
planned tree buffers and the nets they drive are now dont_touch from the
moment they are planned. The clock tree stage clears the mark for the gate
copies and the new plan and sets it again. In the final layout the scan
enable tree has 1,272 planned buffers and no repair cells, against 832
planned and 589 repair cells in 1.0.

Design and setup repair
-----------------------

At placement, 1,013 slew, load and fanout violations lay on 492 nets, and
design repair inserted 2,089 buffers in 1,984 nets. Setup repair then
removed 2,002 buffers and inserted 2,093 for 128 failing endpoints, and the
router notes that it sizes and buffers cells on paths that meet as well.
Both repairs now run with every net outside the repeater trees of the nets
that need them held dont_touch: for design repair the nets of the
violating pins, for setup repair the nets whose driver has less slack than
the stage's margin. Sizing stays free everywhere. The whole repeater tree
of such a net must stay free, because the repair rebuilds the tree and does
nothing if a part of it is held. A stage whose worst slack meets its margin
skips setup repair.

=================================== ================ ================
Placement stage                     1.0              this run
=================================== ================ ================
violations (nets)                   1,013 (492)      1,023 (518)
design repair, buffers inserted     2,089            590
nets left free for setup repair     all              2,290
setup repair, buffers removed       2,002            239
setup repair, buffers inserted      2,093            462
worst setup slack, placement wires  +0.750 ns        +0.648 ns
=================================== ================ ================

No chains of repair cells were left: the largest group below one driver is
one buffer on each output of an SRAM, for the load of its read data wire.

Hold into the SRAMs
-------------------

Without hold cells the SRAM inputs missed hold by 0.64 ns at the slow
corner and 0.32 ns at the fast one, with the SRAM clock pins at the
registers' latency. An sg13g2_dlygate4sd3_1 gives about 0.25 ns at the fast
corner, so most pins took two cells. The clock gates reach their clock
about 0.3 ns before the last registers, so the SRAMs can be clocked that
much earlier without widening the spread that the skew limit counts. The
tree stage now sets a lead of 0.3 ns on the 20 SRAM clock pins, which the
tree builder turns into skew, and most pins then take one delay cell.

On two clock tree databases of one placement, without and with the lead,
hold repair to the margin of 0.1 ns gave (power of the hold cells at the
slow corner with 10% input activity):

================================== ======= ========== ============
Hold cells allowed                 Cells   Area (µm²) Power (mW)
================================== ======= ========== ============
buffers and delay cells, no lead   1,364   20,350     1.28
delay cells only, no lead          1,324   20,757     1.29
buffers only, with the lead        3,547   27,114     1.56
buffers and delay cells, lead      754     11,070     0.78
delay cells only, lead             729     11,658     0.80
sg13g2_dlygate4sd3_1 only, lead    728     11,888     0.85
================================== ======= ========== ============

The flow takes the delay cells alone, which gave the fewest cells for 3%
more hold-cell power than with buffers allowed (0.02 mW in a block of
74 mW). In the final layout the 772 hold cells have 12,325 µm² against
1,574 and 21,513 µm² in 1.0, and 759 of them lie on 729 SRAM pins. On
the final wires, with the same activity, they take 0.93 mW and 1.3 µW of
leakage against 1.29 mW and 2.1 µW in 1.0.

Reset removal in shift mode
---------------------------

The worst hold slack of 1.0 (+0.046 ns) was the removal check from
``presetn`` to ``u_apb_reset.u_sync`` in shift mode at the fast corner,
where ``test_mode`` takes the reset from the port to the synchronizer. The
flow constraints took over the functional false path on the resets, so
layout never saw the check. They now remove that false path for
``rst_core_n`` and ``presetn`` and let both ports arrive 50 ps early. Hold
repair put one sg13g2_dlygate4sd2_1 behind ``presetn``, and sign-off
reads the check at +0.179 ns. The sign-off constraints are unchanged.

Constant nets
-------------

The first sign-off of this run failed the electrical check on 48 SRAM mask
pins (worst 0.738 ns at the slow corner, limit 0.595 ns). Synthesis had
put 114 buffers of the smallest size below twelve tie cells, one driving
eight mask pins 400 µm apart. The router's timer skips constant nets, so
no repair saw them, and in 1.0 the unlimited repairs had rebuilt these
nets by chance. Tie sharing now collects the pins behind such buffers and
removes the buffers, so every group of up to eight pins within 100 µm gets
its own tie cell. The check then passed.

Global route without padding
----------------------------

The 11,050 cells of the hub beside the register file are no longer padded.
Global route then ends 152 tracks over the adjusted capacity on 137 gcell
edges, and every such edge still has free tracks. In 1.0 it ended 1 track
over on one edge. All of them lie in one spot, x 403 to 706 µm and y 922
to 1,008 µm, on nets of the register file, the correlator outside its
segments and the top level::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          274421         70977           25.86%             0 /  2 / 71
    Metal3          467272        113250           24.24%             1 /  0 /  6
    Metal4          392395        119014           30.33%             0 /  1 / 64
    Metal5          603572        125818           20.85%             1 /  0 / 11

The detailed router ended with no violations, and the layer adjustments
were not changed. With the reference store moved into the segments, most
of these nets should leave the spot.

Before and after
----------------

================================================== ======== ========
Origin (``make cell-count``)                       1.0      this run
================================================== ======== ========
synthesized logic still in place                     37,360   38,408
tie cells                                               851      950
port buffers                                            188      188
planned trees (scan enable, reset, gate enables)      1,187    1,872
design repair (slew, load, fanout)                    1,762      619
setup repair                                          2,503      439
clock-gate copies                                     1,062    1,025
clock tree buffers                                    1,192    1,185
hold buffers                                          1,574      772
antenna diodes                                            1        2
placed cells without fill                            47,680   45,460
synthesized cells that repair removed or rebuilt      1,339      291
================================================== ======== ========

=========================================== =========================== ===========================
Figure                                      1.0                         this run
=========================================== =========================== ===========================
setup slack, func, slow / typ / fast        +0.960 / +3.590 / +3.832    +0.746 / +3.576 / +3.816
setup slack, shift, slow / typ / fast       +17.625 / +20.201 / +21.601 +18.042 / +20.428 / +21.760
hold slack, func, slow / typ / fast         +0.236 / +0.144 / +0.085    +0.240 / +0.146 / +0.091
hold slack, shift, slow / typ / fast        +0.200 / +0.096 / +0.046    +0.240 / +0.146 / +0.091
shift removal into ``u_apb_reset``, fast    +0.046                      +0.179
clock skew (sign-off)                       0.181                       0.153
clk_core insertion, own check, slow         1.410                       1.482
clk_core skew, own check, slow / typ / fast 0.436 / 0.275 / 0.188       0.430 / 0.274 / 0.198
cell area (µm²)                             882,158                     865,274
global route, tracks over adjusted capacity 1                           152
=========================================== =========================== ===========================

Slacks and clock figures are in ns.

The worst setup path is still an SRAM read (``u_logger.g_memory[4]``
to ``rdata[7]``). It has 0.21 ns less than in 1.0, because setup repair no
longer speeds up paths that meet. The SRAM clock pins are now the earliest
sinks (1.053 ns at the slow corner, the earliest clock gate 1.103 ns).

Not checked
-----------

The whole sign-off was not run, so DRC, LVS, power, IR drop, gate-level
simulation and the RTL check are open for this layout, and the cell area
above comes from the router's report. The sign-off constraints were not
changed, so their own checks were not rerun. ``make own-checks-fail``,
the four-state reset check of the final netlist, the BIST fault cases and
the views were not run. The guard in design repair that stops when
violations are counted but none can be read was seen to stop on an empty
report. The lead of the SRAM clock comes from an option of the router
(see the tool notes); a flow without it builds the tree without the lead.
