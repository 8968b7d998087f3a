Release 2.1: clean sign-off of both speed grades under the virus
=================================================================

``make signoff`` ran once from a fresh clone of commit db95d41 with an
empty build folder, on 8 threads, and took 3,983 s (66 minutes). It
synthesized the RTL, built the layout to GDS at 7.692 ns, signed it off at
115 MHz (``signoff/windhover_bha.toml --record``) with the project's own
checks and the cell count, then at 130 MHz
(``signoff/windhover_bha_130.toml --record``) with the 130 MHz workload's
window activity and current density. It ended::

    SIGNOFF PASS windhover_bha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock check: pass (insertion at most 3.0 ns, skew at most 0.6 ns)
    floorplan check: all passed
    scan shift: PASS: all 8 chains shift at their stitched length and keep their last bit
    current density: PASS at 1.25 times the analyzed currents (28 s)
    window_activity: PASS
    SIGNOFF PASS windhover_bha_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    window_activity: PASS
    current density: PASS at 1.25 times the analyzed currents (29 s)
    make signoff exit 0 after 3983 s

The power check of each grade names its run::

    total: 81.14 mW on the run test=workload, mode func, corner typ_1p20V_25C
    total: 91.56 mW on the run test=workload,period_ns=7.692, mode func, corner typ_1p20V_25C

Neither grade has a pending list, and the lock check compared the two
limits files alone (``0 of 2 locked files are missing or changed``).

Layout
------

The final DEF and the final netlist are byte for byte those of the release
2.0 clean run (runs/25_clean_signoff.rst). The GDS differs only in the date
stamps of its library and structure headers: its 7,025,527 records are
equal once those are left out. So timing, the clock tree, area and cells
are those of release 2.0 (setup slack +1.179 ns at 8.695 ns and +0.176 ns
at 7.692 ns, hold +0.093 ns, 35,025 synthesized cells), the layout picture
is runs/25_layout.png, and the hand-off views of release 2.0 stand.

Before and after
----------------

=================================== ============= ============= ============== ==============
Figure                              2.0, 115 MHz  2.1, 115 MHz  2.0, 130 MHz   2.1, 130 MHz
=================================== ============= ============= ============== ==============
workload power                      80.23 mW      81.14 mW      90.62 mW       91.56 mW
sequential cells                    41.25 mW      41.80 mW      46.60 mW       47.16 mW
clock network                       22.42 mW      22.51 mW      25.31 mW       25.42 mW
combinational cells                 14.09 mW      14.34 mW      15.93 mW       16.19 mW
SRAM macros                         2.47 mW       2.49 mW       2.77 mW        2.79 mW
correlator                          47.90 mW      48.57 mW      54.14 mW       54.84 mW
worst drop VSS at the power         0.314%        0.315%        0.355%         0.356%
worst drop VDD at the power         0.260%        0.261%        0.294%         0.295%
worst drop VSS at 1.25 times        0.393%        0.394%        0.444%         0.445%
worst drop VDD at 1.25 times        0.325%        0.326%        0.367%         0.368%
worst current density at 1.25 times 0.556         0.559         0.629          0.631
power window, clk_core cycles       45,875        45,556        45,875         45,556
throughput                          115.01 Msym/s 115.01 Msym/s 130.005 Msym/s 130.005 Msym/s
bench runs, RTL simulation          11, 25.1 s    12, 26.0 s    11, 22.8 s     12, 19.7 s
=================================== ============= ============= ============== ==============

The release 2.0 figures are those of runs/25_clean_signoff.rst, and its
correlator power at 115 MHz comes from ``scripts/window_activity.py`` on
that run. The drops per rail come from ``scripts/ir_map.py`` on each run's
voltage files, and the current density from ``make current-density`` (a
Metal1 rail pin beside the first VSS tap in both grades).

Register groups
---------------

``make window-activity`` at both grades, toggles per bit and clk_core cycle
in the window, with the share of the power at 130 MHz:

====================== ====== ======= ======= ====== =====
Group                  2.0    115 MHz 130 MHz Floor  Power
====================== ====== ======= ======= ====== =====
delay line             1.0000 0.9986  0.9986  0.99   26.2%
segment sums           0.9375 0.9792  0.9794  0.9    18.9%
sum copies             0.9375 0.9792  0.9794  0.9    2.3%
segment powers         0.3333 0.2893  0.2799  0.22   2.0%
metric                 0      0.2309  0.2318  0.18   0.2%
peak hold metric       0      0.0913  0.0872  0.069  0.1%
peak hold sums         0      0.3086  0.2945  0.23   1.5%
frequency working set  0      0.0021  0.0022  0.0017 0.3%
frequency multiplier   0.0020 0.0701  0.0654  0.052  0.1%
frequency angle steps  0.0443 0.0382  0.0374  0.029  0.2%
detector squares       0.2786 0.3339  0.3301  0.26   0.4%
detector short average 0.1838 0.3314  0.3320  0.26   0.2%
detector long average  0.1820 0.2812  0.2813  0.22   0.3%
====================== ====== ======= ======= ====== =====

The stimulus is the same at both grades except where the bus transfers
meet the dwells, which moves the rates by a few hundredths.

Bench and mutants
-----------------

The bench has twelve runs. Their times, each run alone on one core from the
sign-off's RTL build at 130 MHz (115 MHz in parentheses): acquire 0.2 s
(0.1), apb 0.2 (0.1), bist 1.5 (0.7), events 3.1 (3.0), random seed 1 0.4
(0.8), seed 2 0.7 (0.4), seed 3 0.5 (0.4), records 2.2 (2.4), resets 0.4
(0.5), search 8.0 (7.2), steady 2.5 (2.0) and workload 3.6 (2.6). The
sign-off gives 26.0 s and 19.7 s of RTL simulation for all twelve, under
the 40 s budget. Both grades caught 29 of 30 mutants and 17 of 20 in
control logic, with the survivors of release 2.0 (14, 91, 95, 105), and
coverage is 98.8% of lines and 96.4% (96.6% at 130 MHz) of branches.

The runs' times were taken on a worktree of commit 5f50867 with the bench of
this release, not in the clean run itself.
