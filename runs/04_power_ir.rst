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
============================== ============ ============

The limit is 1.6% at the workload and 2% at 1.25 times the power.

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

Macro power
-----------

The power check gave the ten SRAM macros 0.09 mW of the workload's
73.29 mW. This section finds where that figure comes from and adds what the
analysis leaves out. The power check and the drop ran with
``--only power,ir`` on the routed layout built from commit 1cd50ad, at the
typical corner (typ_1p20V_25C) that the power check uses, once without and
once with the ``macro_mw`` settings under ``[power]``.

Most of the energy of a macro is charged on the rise of A_CLK, and the kit's
Liberty splits it by the state of A_MEN, A_WEN and A_REN (a ``when``
condition on each ``internal_power`` group of A_CLK, with zero fall
energy). The energies at the typical corner are:

=============================== ========= ========= =================
Macro                           Write     Read      Idle, A_REN high
=============================== ========= ========= =================
RM_IHPSG13_1P_512x32_c2_bm_bist 42.32 pJ  36.01 pJ  0.323 pJ
RM_IHPSG13_1P_512x16_c2_bm_bist 23.47 pJ  19.57 pJ  0.308 pJ
=============================== ========= ========= =================

The other pins (address, data, byte mask, enables) have scalar energies
below 0.1 pJ, and A_BIST_CLK costs nothing while the BIST enables are low.

Activity of the workload
~~~~~~~~~~~~~~~~~~~~~~~~

The activity is complete and correct. Every pin was annotated, and the
macro clocks run in every cycle (A_CLK and A_BIST_CLK at two transitions
per 8.696 ns, duty 0.5). The low figure is mostly the workload itself. Its
only search starts over 22 signatures and ends with NO_PERIOD after one
pass, so the signature history is read on 56 edges of about 40,000, and not
in most cycles as a search over a full history would be. The record banks
see one write per dwell and the readout of 76 records.

The accesses below are the duties of the macro enables in the power run's
activity (``activity/activity.tcl``), times the 40,003 clock edges of the
run. A counter bound to the macro models in a separate run of the
testbench on the RTL in the simulator (``+test=workload``, seed 1, the
counter kept only in the build folder) counted every (A_MEN, A_WEN,
A_REN) state on each rising A_CLK and gave exactly the same numbers, and it
found no other state than the four in the table.

=========================== ===== ===== ====== ========== ========== ============
Macro (instances)           Write Read  Idle,  Counted    Analysis   Shortfall
                                        REN    A_CLK      A_CLK      per instance
=========================== ===== ===== ====== ========== ========== ============
record bank 0 (4, 512x32)   46    46    0      10.36 uW   0.14 uW    10.22 uW
record bank 1 (4, 512x32)   73    30    0      11.99 uW   0.17 uW    11.81 uW
signature history (512x16)  119   56    39,806 46.39 uW   45.08 uW   1.31 uW
schedule (512x16)           0     0     39,981 35.36 uW   35.36 uW   0.00 uW
=========================== ===== ===== ====== ========== ========== ============

Each counted figure is the sum of count times energy over the run, divided
by the run's 347.86 us. Most of the two 512x16 macros' power is the clock
edge with A_REN high and A_MEN low (0.308 pJ per edge, 35 uW each), because
their wrappers drive A_REN as the inverse of A_WEN.

Evaluation of the conditions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The analysis itself is at fault for the record banks. It takes the duty of
a ``when`` condition as the product of its pins' duties, as if A_MEN, A_WEN
and A_REN were independent. In a record bank A_MEN is A_WEN or A_REN, so the
condition of a write (A_MEN and A_WEN and not A_REN) gets a duty of about
2.6e-6 instead of 1.15e-3, and almost every read and write is lost. In the
signature history A_REN is the inverse of A_WEN, so its writes are charged
as reads, which is 1.3 uW low. The product of the duties reproduces the
analysis' internal power of every macro instance to 0.01 uW, so no other
cause is left.

=============================== ========= ============ =========== ============
Macro kind                      Instances Analysis     Counted     ``macro_mw``
=============================== ========= ============ =========== ============
RM_IHPSG13_1P_512x32_c2_bm_bist 8         0.0067 mW    0.0949 mW   0.011
RM_IHPSG13_1P_512x16_c2_bm_bist 2         0.0808 mW    0.0821 mW   0.0007
all macros                      10        0.0875 mW    0.1770 mW
=============================== ========= ============ =========== ============

``macro_mw`` is added to each instance of a macro, so it holds the mean
shortfall of its kind. The bank 1 macros are short by 0.8 uW more than the
mean and the bank 0 ones by that much less, which is too small to move the
drop. To repeat the derivation on a new power run, run::

    python3 scripts/macro_power.py OUT/activity/activity.tcl OUT/power/instances.tsv

It prints the table above and the shortfall per kind, and it fails when a
macro pin has no activity, when a Liberty condition or table cannot be read,
when the enables fit none of the wrapper states, or when the product of the
duties does not reproduce the analysis. It was seen to fail on an activity
file with one A_WEN line removed and on one with the history's A_WEN duty
raised to 0.053.

Results
~~~~~~~

=================================== ============== ==============
Figure                              Before         After
=================================== ============== ==============
workload power                      73.287 mW      73.377 mW
macros                              0.088 mW       0.177 mW
worst VDD drop                      2.933 mV       2.934 mV
as a share of 1.2 V                 0.2444%        0.2445%
at 1.25 times the power             0.3055%        0.3056%
worst VSS drop                      3.703 mV       3.704 mV
as a share of 1.2 V                 0.3086%        0.3087%
at 1.25 times the power             0.3857%        0.3858%
=================================== ============== ==============

The limit is 1.6% at the workload and 2% at 1.25 times the power. The
worst spots did not move (VDD at clkbuf_leaf_12_clk_core, 284, 1,391 um,
and VSS at a filler at 11, 1,183 um). The drop figures are the worst pin
voltages in ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, and the
figures at 1.25 times are scaled from them.

Not checked
~~~~~~~~~~~

A search over a full history is not part of the workload. It reads the
signature history on nearly every cycle for up to about 17,100 cycles,
which at 19.57 pJ per read is about 2.25 mW in that macro while it runs
(3% of the workload's power, against the 25% that the drop limit allows
for). No run with such a search was made. The ``macro_mw`` values hold only
for this workload, and you must derive them again when the workload or the
macro enables change.
