Release 1.2 clean sign-off
==========================

``make signoff`` ran once from a fresh clone of commit 223e760 with an
empty build folder, on 8 threads, and took 39 minutes 17 seconds. It
synthesized the RTL, built the layout to GDS, ran the whole sign-off
(``signoff run signoff/windhover_bha.toml -j 8 --record``), then the
project's own checks, the current-density check and the window activity
script among them, and the cell count. It ended with::

    SIGNOFF PASS windhover_bha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    current density: PASS at 1.25 times the analyzed currents (29 s)
    window_activity: PASS
    exit 0 after 2357 s

The RTL, constraints and layout scripts are those of release 1.1, and the
final DEF and netlist are byte for byte those of the release 1.1 clean run
(runs/14_clean_signoff.rst), so timing, the clock tree and the cell count
are unchanged. What changed is the testbench (the virus workload and the
tests of the mutant survivors), the power window and ``macro_mw`` in the
sign-off configuration, and the two new own checks.

.. image:: 18_layout.png
   :width: 60%

Lines from the sign-off report::

    PASS  bench        15 of 15 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 704 s
    PASS  power        4 of 4 items passed, 1234 s
            note: activity is counted from 1.43684e+06 to 1.83577e+06 ns of the run's 1.84582e+06
    PASS  ir           2 of 2 items passed, 1612 s
    PASS  gatesim      22 of 22 items passed, 1624 s
    PASS  mutants      2 of 2 items passed, 1859 s
            note: survivor 14 (all): rtl/whb_clock_gate.sv:10: ... clk inverted at pin CLK of u_logger.u_signature_gate.u_cell
            note: survivor 91 (control): rtl/whb_correlator.sv:250: u_detector.bnd_valid stuck at 1 ...
            note: survivor 95 (control): rtl/whb_sram_512x32.sv:41: u_logger.g_memory[7].u_sram.ren_q stuck at 1
            note: survivor 105 (control): rtl/whb_bist.sv:44: u_bist.pin_last is never reset
    PASS  drc          3 of 3 items passed, 2160 s

The own clock check::

    corner  flop_min  flop_max  gate_min macro_min insertion      skew  result
    slow       1.542     1.767     1.295     1.246     1.767     0.522  pass
    typ        1.019     1.148     0.861     0.828     1.148     0.320  pass
    fast       0.710     0.795     0.609     0.587     0.795     0.208  pass

Before and after
----------------

================================= ======================== ========================
Figure                            release 1.1 (runs/14)    release 1.2 (this run)
================================= ======================== ========================
power window                      whole run, 347.86 µs     398.93 µs, 45,875 cycles,
                                                           three full-history
                                                           searches
power                             66.21 mW                 75.46 mW
sequential, clock, combinational  36.46 / 17.87 / 11.70 mW 40.38 / 18.79 / 13.82 mW
SRAM macros                       0.18 mW                  2.47 mW
internal / switching / leakage    47.67 / 18.45 / 0.013 mW 54.67 / 20.56 / 0.013 mW
u_correlator                      42.12 mW                 46.54 mW
clock tree buffers                12.19 mW                 12.19 mW
u_search                          1.69 mW                  6.23 mW
u_logger                          5.19 mW                  5.46 mW
u_detector                        2.16 mW                  1.96 mW
u_events                          1.38 mW                  1.37 mW
u_ctrl, u_apb, u_bist             0.70, 0.37, 0.16 mW      0.78, 0.37, 0.16 mW
worst drop VDD, at 1.25 times     0.220%, 0.275%           0.240%, 0.300%
worst drop VSS, at 1.25 times     0.248%, 0.310%           0.268%, 0.335%
worst current density at 1.25     0.541 (Metal1 rail)      0.591 (Metal1 rail)
delay-line bits toggling every    0 of 1,620 (0.955 per    1,620 of 1,620 (100%)
cycle                             cycle, clock stopped 4%)
signature history reads per cycle 0.0014                   0.972
record writes / word reads, each  46-73 / 30-46 in the run 71-72 / 214-216 in the
bank                                                       window
mutant survivors, default draw    13, 14, 91, 95, 98, 101, 14, 91, 95, 105
                                  105
mutant bars (all, control)        28 of 30, 15 of 20       29 of 30, 17 of 20
RTL simulation, 11 runs           12.8 s                   25.6 s
setup, hold                       +0.337, +0.091 ns        +0.337, +0.091 ns
clk_core insertion, skew (slow)   1.767, 0.522 ns          1.767, 0.522 ns
latency, throughput               11 cycles, 115.01 Msym/s 11 cycles, 115.01 Msym/s
================================= ======================== ========================

The 1.1 figures of power by unit, activity and current density come from
the window activity script and the current-density check run afterwards on
the release 1.1 run's output. Power rose by 9.25 mW, 4.5 mW of it in the
search (2.24 mW in the signature memory, read in 97% of the cycles) and
4.4 mW in the correlator, whose delay line now runs in every cycle of the
window. The drop and the current density stay far inside their limits, so
the grid is unchanged.

The sign-off's RTL simulation time was 25.6 s for the eleven runs, against
the budget of 40 s. The simulator's own wall times of the runs in this
sign-off, which leave out each run's start, were:

================ ========= ===============
Run              Wall time Simulated time
================ ========= ===============
workload         1.93 s    1.85 ms
acquire          0.14 s    128 µs
records          2.05 s    2 ms
search           8.48 s    7 ms
apb              0.10 s    110 µs
bist             0.81 s    790 µs
resets           0.74 s    441 µs
events           1.83 s    1 ms
random, seed 1   0.63 s    329 µs
random, seed 2   0.57 s    328 µs
random, seed 3   0.32 s    343 µs
================ ========= ===============

Not checked or not met
----------------------

- Seven mutants of the two draws rest on arguments, and four of their
  proofs were undecided (runs/16_mutant_survivors.rst).
- Glitch power and dynamic drop, and AC current limits, were not judged.
- The DRC ran the kit's rules without the density rules, with the SRAMs as
  black boxes, as in release 1.1.
