Windhover-BHA static IR drop report
===================================

Windhover-BHA takes its supply only through ten TopMetal2 taps on the
block's horizontal center line, five for VDD and five for VSS (see the
integration notes, section Power). This report gives the block's own static
drop from those taps to every cell pin, and the grid's current density, at
the power of its power-virus workload. The figures come from the release
1.2 clean sign-off run of commit 223e760 (runs/18_clean_signoff.rst), on
the final layout with its extracted wires. That layout is the one of
release 1.1, whose workload took 66.21 mW over its whole run and dropped
0.310% at 1.25 times that power (runs/14_clean_signoff.rst).

The sign-off of the release 1.3 ECO's layout, over the same window, gave
the same drop at both rails to the microvolt, 75.46 mW, and the same worst
current density, because the ECO adds nine small cells under the north test
pins and its gates are held at 0 in operation (runs/20_scan_out_eco.rst).

Release 2.0: two speed grades
-----------------------------

Release 2.0 has a new layout, signed off at 115 MHz and at 130 MHz, in the
outline and with the grid of release 1.1. Each grade's sign-off runs the
same workload of the held testbench at its own period (the same cycles,
352.87 µs at 7.692 ns against 398.93 µs at 8.695 ns) and derives
``macro_mw`` from its own window (0.028 and 0.003 mW per macro at 130 MHz,
0.027 and 0.003 at 115 MHz). The figures come from the clean run of
runs/25_clean_signoff.rst; ``make window-activity`` and ``make
current-density``, and their ``-130`` forms, give them.

=================================== ============== ============== ==============
Figure                              Release 1.3    Release 2.0,   Release 2.0,
                                    (115 MHz)      115 MHz        130 MHz
=================================== ============== ============== ==============
workload power                      75.46 mW       80.23 mW       90.62 mW
of it in the clock network          18.79 mW       22.42 mW       25.31 mW
sequential                          40.38 mW       41.25 mW       46.60 mW
combinational                       13.82 mW       14.09 mW       15.93 mW
macros                              2.47 mW        2.47 mW        2.77 mW
worst drop VSS at the workload's    0.268%         0.314%         0.355%
power
worst drop VDD at the workload's    0.240%         0.260%         0.294%
power
worst drop at 1.25 times, VSS /     0.335% /       0.393% /       0.444% /
VDD                                 0.300%         0.325%         0.367%
worst current density at 1.25       0.591          0.556          0.629
times, share of the limit           (Metal1 rail)  (Metal1)       (Metal1)
delay-line bits toggling every      100%           100%           100%
cycle
=================================== ============== ============== ==============

Both grades' worst drop lies at the west edge of correlator segment 7's
delay line (x = 18 to 23 µm), where release 1.3 had it in segment 6. The
power of the 115 MHz grade rose by 4.77 mW with the layout: 3.63 mW in the
clock network, which has 297 more tree buffers and 276 more clock-gate
copies, 0.87 mW in the sequential and 0.27 mW in the combinational group. At 130 MHz the
power scales with the clock, 90.62 / 80.23 = 1.13 against 8.695 / 7.692 =
1.13. The limits of 1.6% at the workload's power and 2% at 1.25 times it
are met with more than four times the drop in hand, and the grid is that of
release 1.1. The sections below give the release 1.2 layout's figures in
detail; they were not written again for release 2.0.

Workload
--------

The workload is the testbench run ``+test=workload``, simulated on the final
netlist at the rated clocks (clk_core 8.695 ns, pclk 20 ns). The reference
signs and the samples alternate on every symbol, so every bit of every
correlator delay-line tap changes in every cycle and the start sequence is
seen at every offset. Every dwell is a minimum dwell of 320 symbols with a
sample in every cycle, and closes with a detection, a frequency estimate and
a record. The banks swap once per dwell while each handed-over record is
read back over APB. Period searches over the full history of 512
signatures run back to back, and none finds a period, so each runs all its
29 passes.

The power is the mean over the window in which all of these run together,
from the start of the first search with N = 512 to the result of the third
(``[power]`` ``from_ns`` and ``to_ns``, named by the run's FIGURE lines):
398.93 µs or 45,875 clk_core cycles, after bring-up, reference loading and
512 dwells that fill the history. The activity comes from a simulation
without cell delays.

============================================ ================
Activity in the window                       Value
============================================ ================
delay-line bits changing in every cycle      1,620 of 1,620
signature memory reads per clk_core cycle    0.972
record writes, each bank                     71 and 72
record word reads, each record macro         214 to 216
clock of the delay line and detector         100% of cycles
search lanes and pass registers              48.8% of cycles
============================================ ================

The lanes step on every second cycle, since a pass reads two entries for
each age. ``make window-activity`` gives these figures and the enabled
share of every clock gate.

Power
-----

=============================== ==========
Group                           Power
=============================== ==========
sequential cells                40.38 mW
clock network                   18.79 mW
combinational cells             13.82 mW
SRAM macros                      2.47 mW
total                           75.46 mW
=============================== ==========

Of the total, 54.67 mW is internal power, 20.56 mW is switching power and
0.013 mW is leakage.

=============================== ==========
Unit                            Power
=============================== ==========
correlator                      46.54 mW
clock tree buffers              12.19 mW
period search                    6.23 mW
logger                           5.46 mW
detector                         1.96 mW
event queue                      1.37 mW
register map                     0.78 mW
APB                              0.37 mW
top-level cells                  0.38 mW
BIST and reset sequencers        0.18 mW
=============================== ==========

The search's share holds 2.24 mW of the signature memory, which the
searches read in nearly every cycle. The power analysis evaluates an SRAM's
conditional clock-pin energy as if its enables switched independently.
That loses most accesses of the record banks, whose enables are rarely
high, and few of the signature memory's, whose enables are high together.
From the window's counted accesses and the kit's typical energies the ten
macros take 2.467 mW against the analysis' 2.249 mW, and the difference is
added to each macro instance (``macro_mw`` under ``[power]`` in the
sign-off configuration: 0.027 mW for each record macro, 0.003 mW for each
16-bit macro). ``scripts/macro_power.py`` derives the values from the power
run's activity and instance table.

Drop
----

=================================== =========== =========== ==========
Figure                              VDD         VSS         Limit
=================================== =========== =========== ==========
worst drop at the workload's power  2.880 mV    3.215 mV
as a share of 1.2 V                 0.240%      0.268%      1.6%
at 1.25 times the power             0.300%      0.335%      2%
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

Both nets are worst in the north-west quarter, where correlator segment 6's
delay line and its clock-gate copies switch in every cycle and lie farthest
from the taps, above the first VSS and second VDD taps.

======== ========= ============== ================================== =========
Net      Drop (mV) Place (µm)     Cells there                        Margin
                                                                     (% of
                                                                     1.2 V)
======== ========= ============== ================================== =========
VDD      2.880     576, 1,278     fill among segment 6's logic       1.36%
VDD      2.870     411, 1,407     correlator segment 6, delay line   1.36%
VSS      3.215     485, 1,387     correlator segment 6, delay line   1.33%
VSS      3.205     435, 1,387     correlator segment 6, delay line   1.33%
======== ========= ============== ================================== =========

The margin is the limit of 1.6% at the workload's power less the drop. Every
spot is under a fifth of the limit, so no strap was added and the grid is
that of release 1.1. The list comes from ``scripts/ir_map.py`` on the
per-pin voltages of the run (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` in the sign-off's output folder). To draw the maps
again, run::

    python3 scripts/ir_map.py build/signoff/windhover_bha/ir/VDD.voltage.csv VDD 1.2 doc/ir_vdd.png
    python3 scripts/ir_map.py build/signoff/windhover_bha/ir/VSS.voltage.csv VSS 1.2 doc/ir_vss.png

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
or a layer without a limit fails the check, and it is seen to fail on a
rail segment with four times its current (``make own-checks-fail``).

Every layer passes at 1.25 times the power:

=========== ============ ========= ================ ==================== =====
Layer       Limit        Worst     Current          Place (µm), net      Ratio
=========== ============ ========= ================ ==================== =====
Metal1      1 mA/µm      rail      0.260 mA, 0.44   401.7, 748.4, VDD    0.59
                                   µm wide
Metal2      2 mA/µm      via stack 0.029 mA, 0.29   412.8, 786.2, VDD    0.05
                                   µm wide
Metal3      2 mA/µm      via stack 0.003 mA, 0.20   412.8, 786.2, VDD    0.01
                                   µm wide
Metal4      2 mA/µm      SRAM pin  0.228 mA, 2.81   1,621.3, 663.5, VDD  0.04
                                   µm wide
Metal5      2 mA/µm      strap     0.539 mA, 2 µm   212.2, 780.6, VSS    0.13
                                   wide
TopMetal1   15 mA/µm     strap     3.46 mA, 5 µm    114.2, 744.7, VDD    0.05
                                   wide
TopMetal2   16 mA/µm     tap       24.8 mA, 10 µm   409.2 to 559.2, VDD  0.16
                                   wide
Via1 to 4   0.4 mA/cut   array     0.0096 mA/cut    430.1, 748.4, VDD    0.02
TopVia1     1.4 mA/cut   array     0.072 mA/cut     220.1, 780.6, VSS    0.05
TopVia2     10 mA/cut    array     0.545 mA/cut     220.1, 748.4, VSS    0.05
=========== ============ ========= ================ ==================== =====

The worst segment is a Metal1 rail next to the second VDD tap, where the
rails feed the via stacks under the tap. The Metal4 figure is the signature
memory's array supply pin, which its reads in nearly every cycle load. The
grid carries the workload at 1.25 times its power with at least 40% margin
on every layer, so no strap or width was changed.

The technology LEF gives its limits without a temperature. The SG13G2
Process Specification (Rev. 1.2) gives the same values in section 2.15,
Maximum Current Densities, for 11 years at 105 °C, and its Attachment A
(A.v) states that they were estimated for less than 0.01% failures in 11
years of operation at 105 °C. The check was not run at any other
temperature.

Not judged
----------

- Glitch power, because the activity comes from a run without cell delays.
- Dynamic drop. Only the mean current of the window is analyzed.
- AC and peak current limits.
- Per-cut via currents are shared evenly over each array, so a cut that
  carries more than its array's mean is not seen.

The power, the wire parasitics and the drop all rest on the typical corner
(1.2 V, 25 °C), which the sign-off's power check uses.
