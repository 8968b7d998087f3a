Release 2.3: clean sign-off of the new base layout
==================================================

``make signoff`` ran once from a fresh clone of commit eb4970e with an
empty build folder, on 8 threads. It synthesized the RTL with the BIST exit
mend (runs/34_bist_exit.rst) and base-layer revision 1, built the layout
to GDS at 7.692 ns, signed it off at 115 MHz (``signoff/windhover_bha.toml
--record``) with the project's own checks and the cell count, then at
130 MHz (``signoff/windhover_bha_130.toml --record``) with the 130 MHz
workload's window activity and current density. ``.ci/run`` and ``make
views`` shared the machine for part of the run. It ended::

    SIGNOFF PASS windhover_bha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    floorplan check: all passed
    clock check: pass (insertion at most 3.0 ns, skew at most 0.6 ns)
    scan shift: PASS: all 8 chains shift at their stitched length and keep their last bit
    current density: PASS at 1.25 times the analyzed currents (52 s)
    window_activity: PASS
    spare check: PASS: 122 clusters, 2636 spare cells and ties, 8 revision cells
    SIGNOFF PASS windhover_bha_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    window_activity: PASS
    current density: PASS at 1.25 times the analyzed currents (55 s)
    real	96m19.489s
    exit 0

The run took 5,779 s (96 minutes), against 92 for release 2.2.

After it, in the same clone and build:

- ``make own-checks-fail``: ``all 16 checks failed on their bad inputs``,
  the new ``handoff-sdc`` case among them (runs/35_handoff_sdc.rst).
- ``make views``: every view written, every model's clock tree paths
  within 0.002 ns of the block, and the three hand-off SDC files read back
  with the final netlist alone, each with 191 ports budgeted from a
  reference pin (clk_core from
  ``u_correlator.g_segment[6].u_segment.tap_q[3][2]``, pclk from
  ``u_apb.u_irq_sync.q``).
- ``make handoff-sdc-compare``: ``largest difference 0.003 ns over 9
  corner sessions`` between the port path slacks under the hand-off SDC
  files and under the block's own constraints.
- ``make ref-readback-slack``: +6.733 ns of setup over the REF readback's
  two periods at 7.692 ns and +0.586 ns of hold at fast.
- ``make strap-density``: 29.2% cell density under the straps, 47.4%
  elsewhere.

.. image:: 36_layout.png
   :width: 60%

Before and after
----------------

=================================== ============= ============= ============== ==============
Figure                              2.2, 115 MHz  2.3, 115 MHz  2.2, 130 MHz   2.3, 130 MHz
=================================== ============= ============= ============== ==============
synthesized cells (sign-off count)  35,164        34,980        same layout    same layout
placed cells without fill           47,466        47,416
of them spare cells and revision    2,644         2,644
ties
cell area                           933,527 µm²   931,680 µm²
starting utilization, with spares   51.97%,       51.93%,
                                    53.35%        53.31%
worst setup slack, func, slow       +1.213 ns     +1.218 ns     +0.210 ns      +0.215 ns
worst hold slack, func, fast        +0.088 ns     +0.088 ns     +0.088 ns      +0.088 ns
clk_core insertion, slow (own)      1.585 ns      1.658 ns      same tree      same tree
clk_core skew, slow (own)           0.434 ns      0.417 ns
workload power                      83.56 mW      83.49 mW      94.29 mW       94.21 mW
spare cells' power                  1.27 mW       1.26 mW       1.43 mW        1.43 mW
correlator power                    48.59 mW      48.20 mW      54.86 mW       54.42 mW
worst drop VSS at 1.25 times        0.408%        0.409%        0.461%         0.462%
worst drop VDD at 1.25 times        0.348%        0.347%        0.393%         0.392%
worst current density at 1.25 times 0.640         0.616         0.724          0.696
global route overflow               3 edges, free 1 edge, free  same layout    same layout
                                    tracks on     tracks on it
                                    each
cell density under the straps       29.3%         29.2%
wire length                         3,476,400 µm  3,457,393 µm
mutants caught, all and control     29/30, 17/20  29/30, 17/20  29/30, 17/20   29/30, 17/20
=================================== ============= ============= ============== ==============

The release 2.2 figures are those of runs/32_clean_signoff.rst. The drops
per rail come from ``scripts/ir_map.py`` on each run's voltage files, the
power by unit from ``make window-activity``, and the current density from
``make current-density`` (a Metal1 rail segment on the VSS pin of
``spare_g01_05_nor2_1`` at 213.0, 752.2 µm, in both grades). The four
surviving mutants are those of release 2.2 (14, 91, 95, 105).

Worst paths
-----------

The worst setup path at both grades still runs from the clock pin of
record bank 0 word 0's SRAM to its read register, now 6.780 ns from
``A_CLK`` to ``A_DOUT[0]``. The worst hold path at the fast corner is the
read enable into the signature history's SRAM (``u_search.u_history``),
+0.088 ns. The clock tree's insertion at slow rose by 0.073 ns and its
skew fell by 0.017 ns; the earliest sink at slow is now bank 1 word 3's
SRAM clock pin (1.241 ns) and the latest ``u_search.qualify_q[10]``
(1.658 ns).

Spares
------

``make spare-check`` in the run::

    anchor                 registers within um  set by
    u_ctrl.irq_core                1     106.9  u_ctrl.irq_core$_DFF_PP0_, sg13g2_nand2_1
    u_ctrl.irq_status              5     122.2  u_ctrl.irq_status[0]$_DFF_PP0_, sg13g2_mux2_1
    u_ctrl.reg_rdata[5]            1      55.9  u_ctrl.reg_rdata[5]$_DFF_P_, sg13g2_nand2_1
    anchors: PASS
    spare check: PASS: 122 clusters, 2636 spare cells and ties, 8 revision cells

The nearest spare of each kind lies at most 157.8 µm from any of the
44,776 standard cells of the design (an AOI21 of the correlator), against
the reach of 180 µm. The clusters are those of release 2.2: 98 on the
grid, 22 added (the farthest row point 137.6 µm from a cluster) and 2 at
``u_ctrl``.

Cells by origin (``make cell-count``)::

    synthesized logic                                      34450
    setup repair                                            1371
    clock tree buffers                                      1340
    hold buffers                                             894
    spare flops                                              248
    spare gates                                             1760
    placed cells without fill                              47416

Not run here: the ECO trial, whose scripts run on the release 2.2 base at
commit cd3d99a. The memory test exit cases ran at 130 MHz by hand in the
same clone (runs/34_bist_exit.rst).
