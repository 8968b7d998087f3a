Scan output gating ECO and clean sign-off
=========================================

``make signoff`` ran once from a fresh clone of commit bf6a2b7 with an
empty build folder, on 8 threads, and took 73 minutes 25 seconds. It
synthesized the RTL, built the release 1.2 layout to GDS, signed it off and
ran its own checks, then ran the ECO script on the final database
(``eco/scan_out_gating.tcl``), merged the ECO's GDS, signed the ECO off
with its own configuration and ran the ECO's own checks. It ended with::

    SIGNOFF PASS windhover_bha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS windhover_bha_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    eco1-own-checks: all 6 checks passed
    exit 0 after 4405 s

The release 1.2 layout came out byte for byte as in the working build, and
its sign-off figures equal those of runs/18_clean_signoff.rst. The ECO's
DEF and netlist also equal those of the trial runs before, because the
thread count is pinned.

.. image:: 20_layout.png
   :width: 60%

The edit
--------

The ECO put each of its nine cells in place of one 8-site filler under the
north test pins and routed the changed nets again::

    eco1: test_mode reaches its loads on net69, 4 of them
    eco1: eco1_test_mode_buf (sg13g2_buf_2) at 90.72 1474.20 in place of FILLER_387_168
    eco1: eco1_scan_out_gate_0 (sg13g2_and2_1) at 72.48 1477.98 in place of FILLER_388_130
    ...
    eco1: eco1_scan_out_gate_7 (sg13g2_and2_1) at 107.04 1477.98 in place of FILLER_388_202
    eco1: 9 fillers removed: FILLER_387_168 FILLER_388_130 FILLER_388_138 ...
    eco1: 18 nets to route: net69 net181 ... net188 eco1_test_mode eco1_scan_out_0 ... eco1_scan_out_7
    eco1: 0 antenna violations after routing

.. image:: 20_eco_area.png
   :width: 80%

The router also moved the wires of two neighbouring nets, ``net78`` and
``u_search.u_lanes._0341_``, which a comparison of the two DEFs shows. A
first trial that placed the gates right under the port buffers, across two
fillers each, moved no neighbour but removed eleven fillers. The final
placement takes one filler a cell, and the bound on rerouted nets carries
the allowance for such moves. Antenna repair found nothing to repair, so
the ECO added no diode.

Frozen figures against their goals, from the ECO's sign-off::

    PASS  frozen       6 of 6 items passed
            pass ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    PASS  goals        8 of 8 items passed
            cells_added pass 9 (at most 11)
            cells_removed pass 0 (at most 0)
            cells_resized pass 0 (at most 0)
            cells_moved pass 0 (at most 0)
            nets_rerouted pass 20 (at most 36)

The comparison leaves filler cells out. With the nine replaced fillers
listed under ``except``, an earlier run failed with
``frozen.except names that match no change``, so the table is empty and
its reason says why.

Before and after
----------------

Both columns come from this run: the base sign-off of the release 1.2
layout and the ECO's sign-off, each with its own extraction. The slack of
``test_scan_out`` comes from ``make eco1-scan-out-slack``, which times each
DEF in shift mode with its sign-off's parasitics and the kit's Liberty.

==================================== =============================== ===============================
Figure                               release 1.2 layout              ECO (release 1.3)
==================================== =============================== ===============================
placed cells without fill            42,795                          42,804 (9 ECO cells)
filler cells                         95,844                          95,853
cell area                            862,749.0 µm²                   862,830.7 µm²
nets rerouted                        none                            20 (9 changed, 9 new, 2 moved)
setup, func, slow / typ / fast       +0.337 / +3.511 / +3.837 ns     +0.337 / +3.511 / +3.837 ns
hold, func, slow / typ / fast        +0.240 / +0.150 / +0.091 ns     +0.240 / +0.150 / +0.091 ns
setup, shift, slow / typ / fast      +18.182 / +20.511 / +21.750 ns  +18.183 / +20.511 / +21.750 ns
hold, shift, slow / typ / fast       +0.240 / +0.149 / +0.091 ns     +0.240 / +0.149 / +0.091 ns
``test_scan_out`` setup in shift,    +21.721 ns (``[7]``, slow)      +21.587 ns (``[7]``, slow)
worst
``test_scan_out`` hold in shift,     +0.316 ns (``[0]``, fast)       +0.358 ns (``[0]``, fast)
worst
timed endpoints                      38,307                          38,299
workload power                       75.460 mW                       75.460 mW
worst static drop VSS, VDD, at the   0.268%, 0.240%                  0.268%, 0.240%
workload's own power (1.25 times:
0.335%, 0.300%)
worst current density at 1.25 times  0.591 (Metal1 rail)             0.591 (Metal1 rail)
clk_core insertion, skew (slow)      1.767, 0.522 ns                 1.767, 0.522 ns
``test_scan_out`` with test_mode low last flop of each chain         0
==================================== =============================== ===============================

The gate adds about 0.13 ns to each ``test_scan_out`` path in shift, against
16 ns of budget. In the functional mode the case analysis holds
``test_mode`` low, so the eight ``test_scan_out`` endpoints become constant
and drop out of the timed endpoints. The sign-off's own worst output setup
in shift is ``u_apb.held_wdata[11]`` to ``test_scan_out[7]``, +21.596 ns at
the slow corner. Every other figure moved by under 1 ps or 0.1 mW.

The testbench and the comparison on both layouts
------------------------------------------------

The ECO's configuration runs its patched testbench copy, which checks
``test_scan_out`` in every clk_core cycle while ``test_mode`` is low. Its
bench passed all 11 runs on the RTL (16.7 s of RTL simulation, against the
budget of 40 s), and gate simulation passed every run on the synthesized
netlist and the ECO's netlist. The equivalence compared all 110 outputs,
``test_scan_out`` among them, with ``test_mode`` held low::

    PASS  equiv        6 of 6 items passed
            pass outputs: 110 of 110 outputs proved equal to the synthesised netlist
            note: compared only with test_scan_en = 0, test_mode = 0

The same configuration on the release 1.2 layout (``make
eco1-fail-on-base``, on the same build after the sign-off) failed as it
must::

    FAIL  equiv        5 of 6 items passed, 116 s
            fail outputs: 8 of 110 outputs differ from the synthesised netlist: test_scan_out[0], ...
    FAIL  gatesim      11 of 22 items passed
            fail final/test=apb: fails from seed1, seed2, seed3, ones: BENCH FAIL: 40 errors, stopping,
              after: ERROR 4.348 ns edge 1 [apb] test_scan_out d1 with test_mode low
    FAIL  rtl          4 of 6 items passed
            fail outputs: 8 of 110 outputs differ from the RTL: test_scan_out[0], ...
    eco1: equiv, rtl and gatesim fail on the release 1.2 layout, as they must

Every run on the final netlist failed at the first clk_core edge, from all
four start states. ``make eco-bench-plant`` shows the same check failing on
the RTL with ``test_scan_out`` planted at 8'h01 and planted from an unreset
register::

    eco-bench-plant: constant caught: ERROR 4.348 ns edge 1 [apb] test_scan_out 01 with test_mode low
    eco-bench-plant: chain caught: ERROR 4.348 ns edge 1 [apb] test_scan_out xx with test_mode low

Own checks of the ECO
---------------------

``make eco1-own-checks`` ran in ``make signoff``, and ``make
eco1-own-checks-fail`` on the same build afterwards:

===================== ==================================== ==================================================
Check                 ECO's layout                         Bad input
===================== ==================================== ==================================================
floorplan and scan    all passed, every chain through 1    gate 3's B on the scan enable net: chain 3 ends at
                      test_mode gate                       nothing, 7 of 8 chains
clock                 pass, 1.767 / 0.522 ns at slow       skew limit of 0.4 ns: fail
four-state reset,     both cases as expected,              release 1.2 final netlist: ``RESULT FAIL
netlist               ``test_scan_out`` judged             case=reset reason=unknown_output_test_scan_out``
scan shift and        8 chains pass, last bit 1 on every   the eight gates on the scan enable: 8 of 8 ports
capture               port in both steps                   lose their last bit
current density       pass, 0.591 of the limit             one rail segment at four times its current: fail
cell count            functional ECO cells 9               an ECO gate renamed: 1 cell of no known origin
===================== ==================================== ==================================================

``make own-checks-fail`` on the release 1.2 layout also passed (all 7
checks failed on their bad inputs). Its scan case had stopped planting
since release 1.1, because it tied a flop by a name that synthesis no
longer gives, and it works again with the present name.

Views
-----

``make eco1-views`` wrote the hand-off views of the ECO's layout to
``build/eco1/views``. Each corner's model clock check passed within 0.002
ns, with the release 1.1 figures (max_clock_tree_path 1.601, 1.012 and
0.670 ns).

Not checked or not met
----------------------

- The other nets were not held as special wires, so the router could move
  neighbours, and it moved two.
- The ECO's equivalence holds ``test_mode`` low. Its other side is compared
  by the base configuration on the release 1.2 netlist, and simulated on the
  ECO's netlist only by the scan shift with its capture step and the reset
  run with the core in reset. No capture clock edge is simulated.
- The DRC ran the kit's rules without the density rules, with the SRAMs as
  black boxes, as in release 1.2.
