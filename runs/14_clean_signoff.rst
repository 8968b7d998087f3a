Release 1.1 clean sign-off
==========================

``make signoff`` ran once from a fresh clone of commit 6f54ce4 with an
empty build folder, on 8 threads, and took 29 minutes 38 seconds. It synthesized the RTL
of release 1.1, built the layout to GDS on the new outline, ran the whole
sign-off (``signoff run signoff/windhover_bha.toml -j 8 --record``), then
the project's own checks and the cell count. It ended with::

    SIGNOFF PASS windhover_bha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of the working build of the same commit, from which the views
and the integration figures were taken, are the same. The testbench and
its model are those of release 1.0, byte for byte (the lock check), and
the configuration names no extra testbench, so the mutant and coverage
bars rest on that testbench alone.

.. image:: 14_layout.png
   :width: 60%

Lines from the sign-off report::

    PASS  equiv        6 of 6 items passed, 88 s
    PASS  slack        42 of 42 items passed, 215 s
    PASS  clocks       16 of 16 items passed, 309 s
    PASS  rtl          7 of 7 items passed, 516 s
            note: not a full proof: 388 of 23314 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed, 632 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
    PASS  coverage     3 of 3 items passed, 656 s
    PASS  power        4 of 4 items passed, 698 s
    PASS  ir           2 of 2 items passed, 803 s
    PASS  gatesim      22 of 22 items passed, 1063 s
    PASS  mutants      2 of 2 items passed, 1409 s
            note: survivor 13 (all): rtl/whb_apb.sv:133: bit 30 of a constant inverted in 'apb_prdata <= '0;'
            note: survivor 14 (all): rtl/whb_clock_gate.sv:10: ... clk inverted at pin CLK of u_logger.u_signature_gate.u_cell
            note: survivor 91 (control): rtl/whb_correlator.sv:250: u_detector.bnd_valid stuck at 1
            note: survivor 95 (control): rtl/whb_sram_512x32.sv:41: u_logger.g_memory[7].u_sram.ren_q stuck at 1
            note: survivor 98 (control): rtl/whb_core_reset.sv:31: u_apb_reset.test_mode inverted
            note: survivor 101 (control): rtl/whb_correlator_segment.sv:76: ... negative_i is never reset
            note: survivor 105 (control): rtl/whb_bist.sv:44: u_bist.pin_last is never reset
    PASS  drc          3 of 3 items passed, 1641 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    figures: synth_cells=34934 die_area_um2=2.8992e+06 cell_area_um2=8.6275e+05 wire_length_um=3.023e+06 power_mw=66.214 setup_slack_ns=0.3373 hold_slack_ns=0.091424

The mutant bars read 28 of 30 caught (at least 85%) and 15 of 20 in control
logic (at least 70%). The README argues each survivor.

Own checks
----------

=============================== ==============================================
Check                           Result
=============================== ==============================================
floorplan and scan chains       all passed, 8 of 8 chains through all 7,262
                                scan flops
clock tree, clk_core            insertion 1.767 / 1.148 / 0.795 ns and skew
                                0.522 / 0.320 / 0.208 ns at slow / typ / fast
four-state reset check, RTL     2 of 2 cases as expected
four-state reset check, final   2 of 2 cases as expected (``test_scan_out``
netlist                         left unchecked, see the README)
scan shift, final netlist       8 of 8 chains shift at their stitched length
BIST fault cases                17 of 17 as expected
cell count                      every cell has a known origin
=============================== ==============================================

The final DEF and the synthesized netlist of this run are byte for byte
those of the working build of the same commit (same SHA-256). The
correlator compare testbench (``make unit-compare``, 4 seeds) and its
planted cases (``make unit-compare-plant``, the one-LSB metric and frequency
changes fail as expected) passed on that working build, as did
``.ci/run`` from a fresh clone of 6f54ce4 with an empty HOME in 7 minutes
43 seconds, run at low priority beside this run.

The macro power was derived again from this layout's workload run
(``scripts/macro_power.py`` on the activity and instance table of the
power check). It gave 0.0110 mW per 512x32 macro and 0.0007 mW per 512x16
macro that the analysis misses, the values of release 1.0, because the
workload and its macro accesses are unchanged. ``macro_mw`` stays as it
was.

Before and after
----------------

The first column is the release 1.0 clean run (runs/08_clean_signoff.rst),
the second this run. Cell counts are standard cells, without the ten SRAM
macros.

================================================ ============== ==============
Figure                                           Release 1.0    Release 1.1
================================================ ============== ==============
synthesized cells                                38,699         34,934
correlator                                       22,919         22,151
period search                                    3,749          3,390
detector                                         2,199          1,695
logger                                           2,979          2,541
APB and BIST                                     1,123          1,068
control (register map and events)                5,442          3,862
other (between units)                            288            227
synthesized cell area, flops as synthesized      663,417 µm²    632,850 µm²
placed cells without fill                        47,680         42,795
placed cell area                                 882,158 µm²    862,749 µm²
die                                              1,956.48 ×     1,936.80 ×
                                                 1,512.00 µm    1,496.88 µm
die area                                         2,958,198 µm²  2,899,157 µm²
starting utilization                             52.09%         51.91%
wire length                                      3,228,690 µm   3,023,048 µm
global route overflow (adjusted capacity)        1 track        1 track
workload power (typical)                         74.07 mW       66.21 mW
static drop, worst rail, own power               0.301%         0.248%
static drop at 1.25 times the power              0.376%         0.310%
setup slack, worst mode and corner               +0.960 ns      +0.337 ns
hold slack, worst mode and corner                +0.046 ns      +0.091 ns
removal, presetn in shift mode, fast corner      +0.046 ns      +0.173 ns
clk_core insertion, slow (own check)             1.410 ns       1.767 ns
clk_core skew, slow / typical / fast (own check) 0.436 / 0.275  0.522 / 0.320
                                                 / 0.188 ns     / 0.208 ns
clk_core mean arrival, slow (sign-off)           1.291 ns       1.629 ns
mutant survivors (all / control)                 0 / 3          2 / 5
================================================ ============== ==============

Placed cells by origin
----------------------

================================================== ======== ========
Origin                                             1.0      1.1
================================================== ======== ========
synthesized logic still in place                     37,360   34,788
tie cells                                               851      964
port buffers                                            188      188
planned trees (scan enable, reset, gate enables)      1,187    2,221
design repair (slew, load, fanout)                    1,762      821
setup repair                                          2,503      107
clock-gate copies                                     1,062    1,886
clock tree buffers                                    1,192      949
hold cells                                            1,574      867
antenna diodes                                            1        4
placed cells without fill                            47,680   42,795
================================================== ======== ========

The planned trees hold more cells because in release 1.0 setup and design
repair had rebuilt part of them, and those cells were counted there.

What moved
----------

The synthesized count fell by 3,765 standard cells. Most of it comes from
loading held registers on gated clocks (65 gates in the RTL against 8),
which removes a hold multiplexer from about 4,600 flip-flops, since the kit
has no flip-flop with a load enable. The correlator's reference parts now
sit in their segments, and synthesis keeps the segment borders, which costs
about 800 cells against a free synthesis but keeps the readback from
forming a hub beside the register file. The squares and the ten-way sum
are sized to the range of the segment sums. The placed count fell by
4,885 cells: setup repair added 107 cells instead of 2,503 and design repair
821 instead of 1,762, because both now work only where a limit or a failing
path needs them, and hold took 867 delay cells instead of 1,574 buffers
with the SRAMs clocked 0.3 ns early. The gate copies rose from 1,062 to
1,886 with the new gates.

The setup slack fell from +0.960 to +0.337 ns. The worst path now runs from
the reference address in the register map through the chained readback of
the ten segments to the read data register (``u_ctrl.ref_addr[3]`` to
``u_ctrl.reg_rdata[19]``), and repair no longer speeds up paths that
already meet. The insertion rose from 1.410 to 1.767 ns, because the
sign-off and the own check now see the gated reference words of the
segments as the latest sinks, and the skew rose from 0.436 to 0.522 ns at
the slow corner with the SRAM lead. Both stay inside their limits of 3.0
and 0.6 ns.

Global route ends with one gcell edge one track over the adjusted capacity
(the capacity left after the layer reserves for pin access), with free real
tracks on that edge, and no padding anywhere. Release 1.0 ended the same
way with the padding around the reference store, and 204 tracks over
without it once the readback was gathered again at the register file. The
edge lies over segment 1's reference words, where the capacity is 3
tracks. Detailed routing ends with no violation.

Not checked
-----------

The DRC ran without the density rules, because the block carries no metal
fill. The SRAM macros are black boxes to DRC and LVS. The grid's current
density was not judged.
