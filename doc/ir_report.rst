Windhover-BHA static IR drop report
===================================

Windhover-BHA takes its supply only through ten TopMetal2 taps on the
block's horizontal center line, five for VDD and five for VSS (see the
integration notes, section Power). This report gives the block's own static
drop from those taps to every cell pin, at the power of its power-virus
workload. The figures come from the release 1.1 clean sign-off run of
commit 6f54ce4 (runs/14_clean_signoff.rst), on the final layout with its
extracted wires. Release 1.0 (runs/08_clean_signoff.rst) took 74.07 mW and
dropped 0.376% at 1.25 times its power.

Workload
--------

The workload is the testbench run ``+test=workload``, simulated on the final
netlist at the rated clocks (clk_core 8.695 ns, pclk 20 ns). Every
correlator tap toggles in every cycle, dwells of 320 symbols follow each
other at the full sample rate, the logger writes a record per dwell with
bank swaps and reads records back over APB, and one period search runs.
The power is the mean over the whole run, 347.86 µs or about 40,000
clk_core cycles. The activity comes from a simulation without cell delays.

Power
-----

=============================== ==========
Group                           Power
=============================== ==========
sequential cells                36.46 mW
clock network                   17.87 mW
combinational cells             11.70 mW
SRAM macros                      0.18 mW
total                           66.21 mW
=============================== ==========

Of the total, 47.67 mW is internal power, 18.45 mW is switching power and
0.013 mW is leakage.

The power analysis evaluates an SRAM's conditional clock-pin energy as if
its enables switched independently, and so loses most reads and writes of
the record banks. From the workload's counted accesses and the kit's typical
energies the ten macros take 0.177 mW against the analysis' 0.088 mW, and
the difference is added to each macro instance (``macro_mw`` under
``[power]`` in the sign-off configuration). The derivation is in
runs/04_power_ir.rst, section Macro power, and the same derivation on the
release 1.1 workload run gave the same values.

Drop
----

=================================== =========== =========== ==========
Figure                              VDD         VSS         Limit
=================================== =========== =========== ==========
worst drop at the workload's power  2.643 mV    2.974 mV
as a share of 1.2 V                 0.220%      0.248%      1.6%
at 1.25 times the power             0.275%      0.310%      2%
=================================== =========== =========== ==========

The drop is static, and it scales with the current, so the figures at 1.25
times the power are 1.25 times the measured ones. Each tap is held at its
ideal voltage.

.. image:: ir_vdd.png
   :width: 45%
.. image:: ir_vss.png
   :width: 45%

The maps show the worst drop in each 10 µm tile, red at the worst and blue
at none, north up (VDD left, VSS right). White areas hold no cell pin: the
macros and their halos. The five taps of each net show as the blue spots on
the center line.

Hot spots
---------

Both nets are worst in the north-west quarter, where the correlator's
delay lines and their clock-gate copies switch in every cycle of the
workload and lie farthest from the taps, near the north edge above the
first VSS and second VDD taps.

======== ========= ============== ================================== =========
Net      Drop (mV) Place (µm)     Cells there                        Margin
                                                                     (% of
                                                                     1.2 V)
======== ========= ============== ================================== =========
VDD      2.641     394, 1,407     correlator segment 6, delay line   1.38%
VDD      2.640     452, 1,406     correlator segment 6, delay line   1.38%
VSS      2.965     435, 1,387     correlator segment 6, delay line   1.35%
======== ========= ============== ================================== =========

The margin is the limit of 1.6% at the workload's power less the drop. Every
spot is under a fifth of the limit, so no strap was added. The list comes
from ``scripts/ir_map.py`` on the per-pin voltages of the run
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in the sign-off's output
folder). To draw the maps again, run::

    python3 scripts/ir_map.py build/signoff/windhover_bha/ir/VDD.voltage.csv VDD 1.2 doc/ir_vdd.png
    python3 scripts/ir_map.py build/signoff/windhover_bha/ir/VSS.voltage.csv VSS 1.2 doc/ir_vss.png

Not judged
----------

- Current density. The analysis wrote the current of every grid segment and
  via, but no figure was compared with the technology LEF's limits.
- Glitch power, because the activity comes from a run without cell delays.
- Dynamic drop. Only the mean current of the run is analyzed.
- A period search over a full signature history. The workload's search
  covers 22 signatures, and a full one would read the signature memory in
  nearly every cycle for about 17,100 cycles, about 2.25 mW more in that
  macro while it runs, or 3% of the workload's power.

The power, the wire parasitics and the drop all rest on the typical corner
(1.2 V, 25 °C), which the sign-off's power check uses.

Current density
---------------

The grid's current density is checked by the project's own check
(``make current-density``, part of ``make own-checks``). It reads the
current of every grid segment and via that the static analysis writes
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), scales it by 1.25 to
reach 1.25 times the workload's power, and compares it with the
``DCCURRENTDENSITY AVERAGE`` of its layer in the technology LEF. A segment
is judged against the width of the shape that holds it: a rail, strap, tap
or via enclosure of the final DEF, or a supply pin of a placed cell or
SRAM, because the analysis merges those pins with the grid. A via row is
added to the array nearest to its two nodes, and the array's current is
shared evenly among its cuts. A tap is judged by the sum of the TopVia2
currents under it. Any row that fits no shape, a line that cannot be read,
or a layer without a limit fails the check.

On the release 1.1 clean sign-off run every layer passes at 1.25 times the
power:

=========== ============ ========= ================ ==================== =====
Layer       Limit        Worst     Current          Place (µm), net      Ratio
=========== ============ ========= ================ ==================== =====
Metal1      1 mA/µm      rail      0.238 mA, 0.44   401.7, 748.4, VDD    0.54
                                   µm wide
Metal2      2 mA/µm      via stack 0.027 mA, 0.29   412.8, 786.2, VDD    0.05
                                   µm wide
Metal3      2 mA/µm      via stack 0.003 mA, 0.20   412.8, 786.2, VDD    0.01
                                   µm wide
Metal4      2 mA/µm      SRAM pin  0.146 mA, 2.81   1,673.1, 832.6, VDD  0.03
                                   µm wide
Metal5      2 mA/µm      strap     0.506 mA, 2 µm   212.2, 780.6, VSS    0.13
                                   wide
TopMetal1   15 mA/µm     strap     3.23 mA, 5 µm    114.2, 744.7, VDD    0.04
                                   wide
TopMetal2   16 mA/µm     tap       22.8 mA, 10 µm   409.2 to 559.2, VDD  0.14
                                   wide
Via1 to 4   0.4 mA/cut   array     0.0087 mA/cut    430.1, 748.4, VDD    0.02
TopVia1     1.4 mA/cut   array     0.067 mA/cut     220.1, 780.6, VSS    0.05
TopVia2     10 mA/cut    array     0.508 mA/cut     220.1, 748.4, VSS    0.05
=========== ============ ========= ================ ==================== =====

The worst segment is a Metal1 rail next to the second VDD tap, where the
rails feed the via stacks under the tap. The grid carries the workload at
1.25 times its power with at least 46% margin on every layer.

The technology LEF gives its limits without a temperature. The SG13G2
Process Specification (Rev. 1.2) gives the same values in section 2.15,
Maximum Current Densities, for 11 years at 105 °C, and its Attachment A
(A.v) states that they were estimated for less than 0.01% failures in 11
years of operation at 105 °C. The check was not run at any other
temperature, and AC and peak current limits were not checked.
