Release 2.2: clean sign-off of the base layout with spare cells
===============================================================

``make signoff`` ran once from a fresh clone of commit 3fe0739 with an
empty build folder, on 8 threads. It synthesized the RTL, built the layout
with its spare clusters to GDS at 7.692 ns, signed it off at 115 MHz
(``signoff/windhover_bha.toml --record``) with the project's own checks and
the cell count, then at 130 MHz (``signoff/windhover_bha_130.toml
--record``) with the 130 MHz workload's window activity and current
density. Two other jobs shared the machine for part of the run (the ECO
trial's sign-off and ``make own-checks-fail`` on the same layout in the
working checkout). It ended::

    SIGNOFF PASS windhover_bha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    floorplan check: all passed
    clock check: pass (insertion at most 3.0 ns, skew at most 0.6 ns)
    scan shift: PASS: all 8 chains shift at their stitched length and keep their last bit
    current density: PASS at 1.25 times the analyzed currents (49 s)
    window_activity: PASS
    spare check: PASS: 122 clusters, 2636 spare cells and ties, 8 revision cells
    SIGNOFF PASS windhover_bha_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    window_activity: PASS
    current density: PASS at 1.25 times the analyzed currents (33 s)
    5495.66 s
    exit 0

The run took 5,496 s (92 minutes), against 66 for release 2.1, with the
other jobs beside it.

The final DEF and netlist of this run are byte for byte those of the
working checkout's build at the same commit, on which the ECO trial
(runs/31_eco_trial.rst), ``make own-checks-fail`` and ``make views`` ran.

``make own-checks-fail`` on that build::

    own-checks-fail: spare-input: failed as it must
    own-checks-fail: spare-sce: failed as it must
    own-checks-fail: spare-reset: failed as it must
    own-checks-fail: cluster-removed: failed as it must
    own-checks-fail: revision-shared: failed as it must
    own-checks-fail: all 15 checks failed on their bad inputs

.. image:: 32_layout.png
   :width: 60%

Before and after
----------------

=================================== ============= ============= ============== ==============
Figure                              2.1, 115 MHz  2.2, 115 MHz  2.1, 130 MHz   2.2, 130 MHz
=================================== ============= ============= ============== ==============
synthesized cells (sign-off count)  35,025        35,164        same layout    same layout
placed cells without fill           44,736        47,466
of them spare cells and revision    none          2,644
ties
cell area                           891,890 µm²   933,527 µm²
starting utilization                51.90%        51.97%, 53.35%
                                                  with the spares
worst setup slack, func, slow       +1.179 ns     +1.213 ns     +0.176 ns      +0.210 ns
worst hold slack, func, fast        +0.093 ns     +0.088 ns     +0.093 ns      +0.088 ns
clk_core insertion, slow (own)      1.566 ns      1.585 ns      same tree      same tree
clk_core skew, slow (own)           0.406 ns      0.434 ns
workload power                      81.14 mW      83.56 mW      91.56 mW       94.29 mW
spare cells' power                  none          1.27 mW       none           1.43 mW
correlator power                    48.57 mW      48.59 mW      54.84 mW       54.86 mW
worst drop VSS at 1.25 times        0.394%        0.408%        0.445%         0.461%
worst drop VDD at 1.25 times        0.326%        0.348%        0.368%         0.393%
worst current density at 1.25 times 0.559         0.640         0.631          0.724
global route overflow               none          3 edges, free same layout    same layout
                                                  tracks on each
cell density under the straps       29.0%         29.3%
wire length                         3,355,000 µm  3,476,400 µm
=================================== ============= ============= ============== ==============

The release 2.1 figures are those of runs/28_clean_signoff.rst and its
record in runs/signoff.csv; its layout is that of release 2.0
(runs/25_clean_signoff.rst, runs/24_strap_density.rst for the strap
density). The drops per rail come from ``scripts/ir_map.py`` on each run's
voltage files, the spare cells' power from the power check's instance
table, and the current density from ``make current-density`` (a Metal1
rail pin beside a clock-gate copy of the event queue, at 171.8, 586.4 µm,
in both grades).

Worst paths
-----------

The worst setup path at both grades runs from the clock pin of record bank
0 word 0's SRAM to its read register, 6.779 ns from ``A_CLK`` to
``A_DOUT[4]``; in release 2.1 it was bank 2's, 6.749 ns. The SRAM's access
time sets it, as before, and no path of the spare cells or the revision
comes near. The worst hold path at the fast corner is one of the SRAM
input paths, as before.

Spares
------

``make spare-check`` in the run::

    distances: PASS
    anchor                 registers within um  set by
    u_ctrl.irq_core                1     120.8  u_ctrl.irq_core$_DFF_PP0_, sg13g2_nand2_1
    u_ctrl.irq_status              5     103.1  u_ctrl.irq_status[3]$_DFF_PP0_, sg13g2_or2_1
    u_ctrl.reg_rdata[5]            1     106.0  u_ctrl.reg_rdata[5]$_DFF_P_, sg13g2_and2_1
    anchors: PASS
    connections: PASS
    revision ties: PASS
    placement: PASS
    spare check: PASS: 122 clusters, 2636 spare cells and ties, 8 revision cells

The nearest spare of each kind lies at most 157.8 µm from any of the
44,826 standard cells of the design (an AOI21 and a BUF_4, kinds with one
in a grid cluster), against the reach of 180 µm.

Cells by origin (``make cell-count``)::

    spare flops                                              248
    spare gates                                             1760
    spare antenna diodes                                     126
    spare cluster ties                                       502
    metal revision ties                                        4
    revision ties of the other kind, open                      4
    placed cells without fill                              47466

Not run or not changed here: the bench is that of release 2.1 and ran
unchanged in the sign-off; the hand-off views were rebuilt in the working
checkout from the same layout (``make views``, every model's clock within
0.002 ns of the block).
