Power-virus workload on the release 1.1 layout
==============================================

The workload run (``+test=workload``) was rebuilt as the power virus of the
requirements and run through the sign-off's power and drop checks on the
release 1.1 layout (``signoff run signoff/windhover_bha.toml --only
power,ir -j 4``), before the clean run. The RTL, constraints and layout
are those of release 1.1. The figures below are from that run, with the
``macro_mw`` values of release 1.1. The clean sign-off of release 1.2
(runs/18_clean_signoff.rst) repeats them with the values derived here.

Workload
--------

Every REF word is 0xCCCCCCCC, so the reference signs alternate on every
symbol with I and Q equal. The samples alternate between an amplitude A
and its complement -(A+1), with A from 2, 5, 7, 10, 15, 21 and 30. Every
bit of the 16-bit input and all six bits of every delay-line tap change in
every cycle, and the stream is the start sequence at every offset, so the
metric is 7,300 everywhere and a DETECT event leaves every 270 symbols
(THRESH 4,096). The level changes 32 symbols before each 320-symbol mark,
so every boundary falls on the mark and every dwell is a minimum dwell.
The levels are a seeded sequence in which no two neighbours are equal, and
their mean powers fall in seven signature bins, so no lag repeats and with
TOLERANCE 0 and MIN_PAIRS 16 every search ends with NO_PERIOD after all its
passes.

After bring-up, reference loading and 512 dwells that fill the history,
the power window opens at the setup of the first search over N = 512 and
closes at the result of the third. Each dwell's command slot carries
RELEASE and FLUSH, with SEARCH_START in the first slot after a result, so
the banks swap once per dwell and the handed-over record is read back and
checked, then read again until the next slot.

================================== ================================
Figure (testbench run)             Value
================================== ================================
window                             1,436,843 to 1,835,769 ns,
                                   45,875 clk_core cycles
searches in the window             3, each from N = 512, 29 passes,
                                   15,155 to 15,156 cycles
V of the passes                    512, 509, 505-506 ... 465
dwells, all of 320 symbols         144
DETECT events                      171
records written, read and checked  144, 144
bank swaps                         143
throughput                         115.009 Msym/s
RTL simulation, all 11 runs        17.9 s (workload run 2.6 s)
================================== ================================

The testbench cannot see a pass at the ports. It times searches over an
empty history first (11 to 14 cycles of overhead), then requires each
search's length to match the overwrite rule's pass plan for some signature
latency, one latency for all three, with the same pass count for every
latency that fits, and no match for a plan of 32 full passes. Where the
latencies that fit disagree, V is given as a range. A copy of the testbench
in which V did not fall failed every search, and one whose level changed 4
symbols before the mark failed the dwell-length checks.

Activity in the window
----------------------

From ``make window-activity`` on that run (``scripts/window_activity.py``,
seen to fail on an activity file with one delay-line bit removed)::

    window_activity: delay line: 1620 of 1620 bits toggle in every clk_core cycle of the window, 100.0%
    read              0.972171   1.118e+08          44598
    write             0.003117   3.585e+05            143

==================================== =============================
Figure                               Value
==================================== =============================
delay-line bits toggling every cycle 1,620 of 1,620 (100.0%)
signature history reads per cycle    0.972 (44,598 in the window)
signature history writes             143
record writes (each bank)            71 and 72, 0.0015 per cycle
record word reads (each macro)       216 and 214, 0.0047 per cycle
==================================== =============================

================================= ===============
Clock gates                       Enabled share
================================= ===============
delay line, detector averages,    100%
count and symbol
search lanes and pass             48.8%
APB read data (pclk)              39.3%
register map answer               22.8%
frequency estimator               0.3% and 19.8%
register map decode               4.1%
logger record read                3.8%
dwell start, boundary, closed     0.31%
dwell, signature, peak hold,
register bank
search steps, qualify, winner     0.19%
signature FIFO entries            0.06% each
event queue entries               0.04% each
REF words, DROP, copy, window,    0%
BIST
================================= ===============

The search lanes and the pass registers step on every second cycle, since
a pass reads two entries for each age, so 48.8% is a search that runs
through nearly the whole window.

Power and drop
--------------

=============================== ========== ============
Group                           1.1 run    this run
=============================== ========== ============
sequential cells                36.46 mW   40.38 mW
clock network                   17.87 mW   18.79 mW
combinational cells             11.70 mW   13.82 mW
SRAM macros                      0.18 mW    2.34 mW
total                           66.21 mW   75.33 mW
worst drop (VSS)                0.248%     0.268%
worst drop at 1.25 times        0.310%     0.335%
=============================== ========== ============

The correlator takes 46.54 mW, the clock tree buffers 12.19 mW, the search
6.23 mW (of which 2.24 mW in the signature memory) and the logger 5.33 mW.
The drop is worst in correlator segment 6's delay line, as before
(3.139 mV on VSS at 466, 1,402 µm, 2.858 mV on VDD at 451, 1,376 µm).

Macro power
-----------

``scripts/macro_power.py`` on the run's activity and instance table, over
the window::

    macro_power: RM_IHPSG13_1P_512x32_c2_bm_bist x8: analysis 0.0090 mW, counted 0.2215 mW, short 0.0266 mW per instance
    macro_power: RM_IHPSG13_1P_512x16_c2_bm_bist x2: analysis 2.2394 mW, counted 2.2455 mW, short 0.0030 mW per instance

The signature memory's reads in nearly every cycle are now most of the
macro power, and the analysis counts them almost fully, because its read
enables are high together. ``macro_mw`` is set to 0.027 mW for each record
macro and 0.003 mW for each 16-bit macro.

Current density
---------------

``scripts/check_current_density.py`` at 1.25 times the run's currents
passed, worst on a Metal1 rail at 0.590 of its limit (0.260 mA in 0.44 µm,
VDD at 401.7, 748.4 µm). No strap or width change is needed, for the drop
or the current density, so the grid stays that of release 1.1.

Not covered
-----------

- The metric is the same at every offset, so the squares and the
  noncoherent sum hardly change. The segment sums change sign in every
  cycle.
- Every sample quantizes to 0 or -1, so the detector's power values stay
  at or below 1,861, against 32,258 in the loud dwells of release 1.1.
- About 230 cycles between searches run no search, and APB is idle for
  the last 40 cycles before each command slot.
- The activity comes from a simulation without cell delays, so glitch power
  is not counted.
