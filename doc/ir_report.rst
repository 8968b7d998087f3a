Windhover-BHA static IR drop report
===================================

Windhover-BHA takes its supply only through ten TopMetal2 taps on the
block's horizontal center line, five for VDD and five for VSS (see the
integration notes, section Power). This report gives the block's own static
drop from those taps to every cell pin, and the grid's current density, at
the power of its power-virus workload, for both speed grades of release
2.3. The figures come from the release 2.3 clean sign-off run
(runs/36_clean_signoff.rst) unless another record is named.

Release 2.3 lays the base layers out again with the BIST exit mend, the
same grid and the same spare clusters. The power and the drop stay within
0.1% of release 2.2, and the worst current density fell, since the worst
Metal1 rail pin is now that of a spare gate with a wider pin. The drop at
1.25 times the power stays under a quarter of the 2% limit and the current
density under three quarters of the technology LEF's limit, so the grid is
unchanged.

============================= ======== ======== ======== ========
Figure                        2.2,     2.3,     2.2,     2.3,
                              115 MHz  115 MHz  130 MHz  130 MHz
============================= ======== ======== ======== ========
workload power                83.56 mW 83.49 mW 94.29 mW 94.21 mW
of it in the clock network    23.71 mW 23.85 mW 26.75 mW 26.92 mW
sequential                    43.03 mW 42.88 mW 48.55 mW 48.39 mW
combinational                 14.34 mW 14.27 mW 16.19 mW 16.10 mW
macros                        2.49 mW  2.49 mW  2.79 mW  2.80 mW
spare cells                   1.27 mW  1.26 mW  1.43 mW  1.43 mW
worst drop VSS at the power   0.326%   0.327%   0.369%   0.369%
worst drop VDD at the power   0.278%   0.277%   0.314%   0.313%
worst drop VSS at 1.25 times  0.408%   0.409%   0.461%   0.462%
worst drop VDD at 1.25 times  0.348%   0.347%   0.393%   0.392%
worst current density at 1.25 0.640    0.616    0.724    0.696
times, share of the limit
============================= ======== ======== ======== ========

Workload
--------

The workload is the testbench run ``+test=workload``, simulated on the final
netlist at each grade's clocks (clk_core 8.695 ns or 7.692 ns, pclk 20 ns),
and both grades' sign-off configurations name it. Every dwell is a minimum
dwell of 320 symbols with a sample in every cycle. Each part of every sample
alternates within one quantizer complement pair, so every bit of every
delay-line tap changes in nearly every cycle, and the pairs change from
dwell to dwell over all eight classes. The reference gives each segment 13
negative parts, so each segment's sums turn into their complements on every
edge, and their magnitudes, the segment powers and the metric move with the
levels. Every dwell closes with a qualified peak, a frequency estimate and a
record. The banks swap once per dwell while each handed-over record is read
back over APB. Period searches over the full history of 512 signatures run
back to back, and none finds a period.

The power is the mean over the window from the start of the first search
after the history fill to the result of the third (``[power]`` ``from_ns``
and ``to_ns``, named by the run's FIGURE lines): 45,556 clk_core cycles,
396.15 µs at 115 MHz and 350.42 µs at 130 MHz. The activity comes from a
simulation without cell delays. ``make window-activity`` (and
``make window-activity-130``) gives the activity in the window:

=============================== =========== =========== =====
Register group, toggles per bit Release 2.0 Release 2.1 Floor
and cycle at 130 MHz
=============================== =========== =========== =====
delay line                      1.000       0.999       0.99
segment sums and their copies   0.938       0.979       0.9
segment powers                  0.333       0.280       0.22
metric                          0           0.232       0.18
peak hold metric                0           0.087       0.069
peak hold sums                  0           0.295       0.23
frequency multiplier            0.002       0.065       0.052
detector short average          0.184       0.332       0.26
detector long average           0.182       0.281       0.22
=============================== =========== =========== =====

The specification derives each group's highest rate and its floor.

Power
-----

================================ ============ ============
Group                            115 MHz      130 MHz
================================ ============ ============
sequential cells                 42.88 mW     48.39 mW
clock network                    23.85 mW     26.92 mW
combinational cells              14.27 mW     16.10 mW
SRAM macros                      2.49 mW      2.80 mW
total                            83.49 mW     94.21 mW
================================ ============ ============

================================ ============ ============
Unit                             115 MHz      130 MHz
================================ ============ ============
correlator                       48.20 mW     54.42 mW
clock tree buffers               16.38 mW     18.49 mW
period search                    6.44 mW      7.27 mW
logger                           5.39 mW      6.07 mW
detector                         2.31 mW      2.61 mW
event queue                      1.48 mW      1.67 mW
spare cells                      1.26 mW      1.43 mW
register map                     0.73 mW      0.81 mW
APB                              0.36 mW      0.38 mW
top-level cells                  0.72 mW      0.81 mW
BIST and reset sequencers        0.22 mW      0.25 mW
================================ ============ ============

The correlator takes three fifths of the power. Its delay line and the
segment adder trees behind it take about 45% of the block between them.
The spare cells draw power only at the 248 spare flip-flops' clock pins,
1.5% of the block, and the clock tree that reaches them adds about as much
again (the clock tree buffers rose from 15.05 mW in release 2.1 to 16.38 mW
at 115 MHz). The
power analysis evaluates an SRAM's conditional clock-pin energy as if its
enables switched independently, which loses most accesses of the record
banks. From the window's counted accesses and the kit's typical energies
``scripts/macro_power.py`` gives the difference, which each configuration
adds to each macro instance (``macro_mw`` under ``[power]``: 0.0265 and
0.0031 mW per record and 16-bit macro at 115 MHz, 0.028 and 0.0035 mW at
130 MHz).

Drop
----

The drop is static and scales with the current, so the figures at 1.25
times the power are 1.25 times the measured ones. Each tap is held at its
ideal voltage.

.. image:: ir_vdd.png
   :width: 45%
.. image:: ir_vss.png
   :width: 45%

The maps are those of the 130 MHz grade, the higher power. They show the
worst drop in each 10 µm tile, red at the worst and blue at none, north up
(VDD left, VSS right). White areas hold no cell pin: the macros and their
halos. The five taps of each net show as the blue spots on the center line.

Hot spots
---------

Both nets are worst at the west edge of correlator segment 7, the
farthest of the correlator's logic from the taps, as in release 2.2.

======= === ========= ============= ===================== ======
Grade   Net Drop (mV) Place (µm)    Cells there           Margin
======= === ========= ============= ===================== ======
115 MHz VSS 3.923     24.0, 1,417.5 fill beside segment 7 1.27%
115 MHz VDD 3.329     25.0, 1,375.9 fill beside segment 7 1.32%
130 MHz VSS 4.431     18.2, 1,380.0 segment 7 delay line  1.23%
130 MHz VDD 3.761     25.0, 1,375.9 fill beside segment 7 1.29%
======= === ========= ============= ===================== ======

The margin is the limit of 1.6% at the workload's power less the drop.
Every spot is under a quarter of the limit, so no strap was added. The list
comes from ``scripts/ir_map.py`` on the per-pin voltages of each grade's
run (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in the sign-off's
output folder). To draw the maps again, run::

    python3 scripts/ir_map.py build/signoff/windhover_bha_130/ir/VDD.voltage.csv VDD 1.2 doc/ir_vdd.png
    python3 scripts/ir_map.py build/signoff/windhover_bha_130/ir/VSS.voltage.csv VSS 1.2 doc/ir_vss.png

Current density
---------------

The grid's current density is checked by the project's own check
(``make current-density`` and ``make current-density-130``, part of
``make signoff``). It reads the current of every grid segment and via that
the static analysis writes (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``), scales it by 1.25 to reach 1.25 times the
workload's power, and compares it with the ``DCCURRENTDENSITY AVERAGE`` of
its layer in the technology LEF. A segment is judged against the width of
the shape that holds it: a rail, strap, tap or via enclosure of the final
DEF, or a supply pin of a placed cell or SRAM, because the analysis merges
those pins with the grid. A via row is added to the array nearest to its
two nodes, and the array's current is shared evenly among its cuts. A tap
is judged by the sum of the TopVia2 currents under it. Any row that fits no
shape, a line that cannot be read, or a layer without a limit fails the
check, and it is seen to fail on a rail segment with four times its current
(``make own-checks-fail``).

Every layer passes at 1.25 times the power of the 130 MHz grade, the higher
one:

=========== ============ ========= ================ ==================== =====
Layer       Limit        Worst     Current          Place (µm), net      Ratio
=========== ============ ========= ================ ==================== =====
Metal1      1 mA/µm      rail pin  0.181 mA, 0.26   213.0, 752.2, VSS    0.70
                                   µm wide
Metal2      2 mA/µm      via stack 0.021 mA, 0.29   172.8, 748.4, VDD    0.04
                                   µm wide
Metal3      2 mA/µm      via stack 0.002 mA, 0.20   172.8, 748.4, VDD    0.005
                                   µm wide
Metal4      2 mA/µm      SRAM pin  0.363 mA, 2.81   1,673.1, 823.6, VDD  0.07
                                   µm wide
Metal5      2 mA/µm      strap     0.679 mA, 2 µm   205.9, 780.6, VSS    0.17
                                   wide
TopMetal1   15 mA/µm     strap     4.51 mA, 5 µm    1,675.1, 747.7, VDD  0.06
                                   wide
TopMetal2   16 mA/µm     tap       27.8 mA, 10 µm   215.5 to 365.5, VSS  0.17
                                   wide
Via1 to 4   0.4 mA/cut   array     0.0108 mA/cut    1,195.1, 756.0, VDD  0.03
TopVia1     1.4 mA/cut   array     0.089 mA/cut     220.1, 780.6, VSS    0.06
TopVia2     10 mA/cut    array     0.758 mA/cut     1,615.1, 748.4, VDD  0.08
=========== ============ ========= ================ ==================== =====

The worst segment is a Metal1 rail segment near the first VSS tap that
lies on the VSS pin of a spare NOR2 of cluster g01_05, so it is judged at
the pin's width of 0.26 µm. The Metal4 figure is the
array supply pin of record bank 0, word 3.
The grid carries the workload at 1.25 times its power with more than a
quarter of the limit in hand on every layer, so no strap or width was
changed.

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
