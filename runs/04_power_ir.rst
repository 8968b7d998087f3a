Workload power and static IR drop
=================================

The sign-off command ran ``--only gatesim,power,ir`` on the routed layout
of commit e1d5239 (the layout of the routing record). The power-virus run of
the testbench (``+test=workload``: every correlator tap toggling each cycle,
320-symbol dwells, logging with bank swaps and readout, and a period search)
ran on the final netlist and gave the activity. The drop is static, at the
typical corner, with each supply fed only over its five TopMetal2 taps.
gatesim passed all 22 items (eleven runs on the synthesized and on the
final netlist).

============================== ============ ============
Figure                         VDD          VSS
============================== ============ ============
workload power                 73.29 mW
worst drop at workload power   2.933 mV     3.703 mV
as a share of 1.2 V            0.244%       0.309%
at 1.25 times the power        0.305%       0.386%
limit                          1.6% at the workload, 2% at 1.25 times
============================== ============ ============

Of the 73.29 mW, 44.3 mW is sequential and 16.5 mW is the clock tree; the
macros take 0.09 mW and leakage 0.01 mW. Static drop scales with the
current, so the figure at 1.25 times the power is 1.25 times the measured
one. The activity comes from a zero-delay run, so glitch power is left out,
as the command notes.

Hot spots
---------

The maps below show the worst drop in each 10 um tile, red at the worst
(VDD left, VSS right); white areas hold no cell pin (the macros and their
halos). The worst spots are the delay-line flops and their clock buffers at
the north-west corner of the correlator, farthest from the taps on the
center line, with the VDD hot spot at (290, 1,391) um and the VSS one at
(30, 1,183) um. Both are under a fifth of the limit, so no strap was added.

.. image:: 04_ir_vdd.png
   :width: 45%
.. image:: 04_ir_vss.png
   :width: 45%

============ ========= ============= ===========================================
Net          Drop (mV) Place (um)    Instance
============ ========= ============= ===========================================
VDD          2.933     290, 1,391    clkbuf_leaf_91_clk_core
VDD          2.931     300, 1,391    u_correlator.u_tap_gate.u_cell_copy445
VDD          2.913     352, 1,390    u_correlator delay-line flop, segment 4
VSS          3.703     30, 1,183     filler beside segment 2
VSS          3.697     51, 1,183     u_correlator delay-line flop, segment 2
VSS          3.685     37, 1,100     u_correlator delay-line flop, segment 2
============ ========= ============= ===========================================

The maps and the list come from ``scripts/ir_map.py`` on the command's
per-pin voltage files (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``).
Current density was not judged.
