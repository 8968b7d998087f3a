Trial of the DETECT interrupt ECO on the base layout
====================================================

The first planned metal ECO adds IRQ_ST[5] DETECT, set in the clk_core cycle
in which the correlator queues a DETECT event (``det_valid``) and cleared by
writing 1, with IRQ_EN[5] beside it, ORs their product into ``irq_core``,
and raises ID's metal revision from 1 to 2 (ID reads 0x57480002). The trial
builds it from spare cells of the base layout and signs it off at the
130 MHz grade's limits. It is not released.

``make eco-trial`` ran on the base layout of commit 3fe0739 (the layout
that the clean sign-off of runs/32_clean_signoff.rst rebuilt, the same
final DEF), on 4 threads:

- ``eco/detect_irq.patch`` was applied to a copy of ``rtl/`` in
  ``build/eco_trial/rtl``, and the copy was synthesized with the block's
  script and flow constraints into ``build/eco_trial/synth``, the
  registers under their RTL names.
- ``eco/detect_irq.tcl`` ran on a copy of ``build/layout/6_final.odb`` and
  wrote the trial's database, DEF, netlist, reports and, through the
  project's GDS merge, the GDS to ``build/eco_trial/layout``.
- ``signoff run signoff/windhover_bha_eco_trial.toml --only
  logic,timing,placement,macros,grid,routing,antenna,decks`` judged it at
  7.692 ns in 2,235 s, into ``build/eco_trial/signoff``.

An earlier run of the same target on a layout of this release with two
multiplexers in each u_ctrl cluster passed the same checks; it took the
third multiplexer from the read-data cluster, and each u_ctrl cluster now
holds twice what the trial takes (runs/30_spare_cells.rst).

It ended::

    SIGNOFF PARTIAL windhover_bha_eco_trial (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record

The base DEF did not change during the run, so the frozen check's start (the
copy in ``build/eco_trial/start``) equals ``build/layout/6_final.def``.

The edit
--------

The script finds every net it joins by query. Registers are taken by their
RTL names, and the other nets are traced in the cones of the existing bits
0 to 4, each checked by evaluating the cells' Liberty functions on random
vectors:

===================================== =================== =====================================
Signal                                Net                 How it was found
===================================== =================== =====================================
IRQ_ST write strobe (active low)      ``u_ctrl._0057_``   nearest net common to the five status
                                                          cones that gates the write data
IRQ_EN select (active low)            ``u_ctrl._0064_``   nearest common net at which every
                                                          enable bit takes its write data
bank write strobe                     ``net2125``         enable of the clock gates of the
                                                          enable bits
IRQ_ST and IRQ_EN read selects        ``u_ctrl._0056_``,  the nets that gate each bit into the
                                      ``u_ctrl._0065_``   read data, where it enters the cone
DECODE without a write                ``u_ctrl._0096_``   the net in the cone of reg_rdata[5]
                                                          that equals it on all 16 values
write data bit 5, ``det_valid``       ``_0250_``,         outputs of ``u_apb.held_wdata[5]``
                                      ``_0916_``          and ``u_correlator.det_valid``
D of ``irq_core`` and reg_rdata[5]    ``u_ctrl._0676_``,  the registers' D pins
                                      ``u_ctrl._0211_``
===================================== =================== =====================================

Twelve spare gates and two spare flip-flops were reconnected, all but one
from the interrupt cluster ``ctrl0``. The flip-flops keep their clock,
scan enable, reset and chain pins, and were renamed
``u_ctrl.irq_status[5]$_DFF_PP0_`` and ``u_ctrl.irq_enable[5]$_DFFE_PP0P_``
as the patched synthesis names the registers. The distance is that from the
cell to the farthest pin of the nets that it joins:

======================== ======= ============== ========== ======================================
Cell                     Cluster Role           Reach (um) Farthest net
======================== ======= ============== ========== ======================================
``spare_ctrl0_dff_1``    ctrl0   IRQ_ST[5]      30.3       D from ``status_next``
``spare_ctrl0_dff_3``    ctrl0   IRQ_EN[5]      11.5       D from ``enable_next``
``spare_ctrl0_and2_1``   ctrl0   status_cleared 33.1       its output
``spare_ctrl0_mux2_4``   ctrl0   status_kept    33.1       ``status_cleared``
``spare_ctrl0_or2_1``    ctrl0   status_next    800.0      ``det_valid``
``spare_ctrl0_mux2_5``   ctrl0   enable_pick    31.0       IRQ_EN select
``spare_ctrl0_mux2_0``   ctrl0   enable_next    20.1       ``enable_pick``
``spare_ctrl0_and2_3``   ctrl0   interrupt      37.1       its output
``spare_ctrl0_or2_2``    ctrl0   irq_next       249.8      its output, to ``irq_core``
``spare_ctrl0_nand2_5``  ctrl0   read_status_n  43.7       its output
``spare_ctrl0_nand2_0``  ctrl0   read_enable_n  15.6       IRQ_EN[5]
``spare_ctrl0_nand2_1``  ctrl0   read_bit       43.7       ``read_status_n``
``spare_ctrl0_and2_5``   ctrl0   read_term      203.6      its output
``spare_ctrl1_or2_3``    ctrl1   read_next      203.6      ``read_term``
======================== ======= ============== ========== ======================================

``det_valid`` is the correlator register's own wire, which starts near the
west edge and also runs to the event queue. The revision bits moved one load each::

    eco-trial: revision bit 0: 1 load moved from u_ctrl.g_revision\[0\].u_bit.g_high.u_cell (sg13g2_tiehi) to revision_alt_0 (sg13g2_tielo)
    eco-trial: revision bit 1: 1 load moved from u_ctrl.g_revision\[1\].u_bit.g_low.u_cell (sg13g2_tielo) to revision_alt_1 (sg13g2_tiehi)

Routing took one round: 37 nets had their wires destroyed and were routed
again, with no antenna violation, no router marker and no new slew, load or
fanout violation, so no spare delay cell or diode was needed. The repair
round itself was run once on a scratch copy with the hold margin raised to
0.3 ns and a diode asked for on one net, where it put two spare delay cells
and a diode in place and routed them clean.

Frozen figures
--------------

============== ===== =================================================
Figure         Value Note
============== ===== =================================================
cells_added    4     the DEF components and the netlists differ only in
                     the two renamed flip-flops, at the same master and
                     place
cells_removed  2     the two spare flip-flops' old names
cells_resized  0
cells_moved    0
nets_rerouted  38
============== ===== =================================================

``frozen`` passed base_layers, outline and pins with no change. Which two
further cells the cells_added figure counts was not found.

The new paths
-------------

Slack to each endpoint through its new gate, from the script's own
extraction of the routed trial:

=============== ============ ========== ========== ========= =========
Endpoint        Through      Setup slow Setup fast Hold slow Hold fast
=============== ============ ========== ========== ========= =========
IRQ_ST[5]       status_next  +3.049 ns  +5.818 ns  +0.885 ns +0.332 ns
IRQ_EN[5]       enable_next  +2.963 ns  +5.699 ns  +0.741 ns +0.277 ns
``irq_core``    irq_next     +5.745 ns  +6.755 ns  +0.929 ns +0.345 ns
reg_rdata[5]    read_next    +2.132 ns  +5.442 ns  +1.098 ns +0.398 ns
=============== ============ ========== ========== ========= =========

The sign-off's own extraction gave the trial +0.210 ns of setup at slow and
+0.088 ns of hold at fast in func at 7.692 ns, both on SRAM paths that the
ECO does not touch, as in the base.

Checks
------

Every check that ran passed::

    PASS  equiv        6 of 6 items passed, 128 s
    PASS  frozen       3 of 3 items passed, 265 s
    PASS  slack        42 of 42 items passed, 214 s
    PASS  electrical   19 of 19 items passed, 207 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  lvs          11 of 11 items passed, 1085 s
    PASS  routing      6 of 6 items passed, 1474 s
    PASS  rtl          7 of 7 items passed, 1693 s
    PASS  drc          3 of 3 items passed, 2235 s
    SIGNOFF PARTIAL windhover_bha_eco_trial (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record

The rtl check rests on random cycles for 572 of 23,328 compare points,
most of them in the correlator segments. The same configuration on the unchanged
base layout (``make eco-trial-base-fail``, on the release base) must
fail its equiv and rtl checks, each on the next state of ``irq_core``. It
did::

    FAIL  equiv        5 of 6 items passed, 205 s
            fail registers: 4 of 7262 registers' next states differ from the synthesised netlist: u_ctrl.reg_rdata[0], u_ctrl.reg_rdata[1], u_ctrl.irq_core, u_ctrl.reg_rdata[5]
    FAIL  rtl          5 of 6 items passed, 656 s
            fail registers: 4 of 7260 registers' next states differ from the RTL: u_ctrl.reg_rdata[0], u_ctrl.reg_rdata[1], u_ctrl.irq_core, u_ctrl.reg_rdata[5]
    expect_check_fail: all 2 checks failed on the planted fault

The revision bits show in reg_rdata[0] and [1], and the DETECT bit in
``irq_core`` and reg_rdata[5]. The base lacks the two new registers, so
neither check names them. A first run of the target looked for
``irq_status[5]`` in the failed items, found it in neither and failed, so
the target now looks for ``u_ctrl.irq_core``.

A first run of the trial on an earlier layout of this release failed only
``electrical``, on the buffer of ``test_scan_in[3]`` (302.6 fF against
300), a net that the ECO does not touch; the same check on that base alone
gave 301.4 fF. The released base passes it.

Not run
-------

The bench and gate simulation were not run, because the testbench model
still expects five interrupt bits and ID 0x57480001. Power and static drop
were not run either. The hand-off views were not written, and the trial is
not released. Nothing of the trial is in ``make signoff``.
