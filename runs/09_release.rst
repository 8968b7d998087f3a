Release 1.0
===========

Release 1.0 is commit a18273e. It holds the RTL, bench,
constraints and flow of commit 093c7e2 and adds documents and run records.
The release check ran on the build of the clean sign-off run
(runs/08_clean_signoff.rst), after that clone was brought to a18273e. No
stage reran there, because every stage's input hash was unchanged, so the
build is the release commit's build. The command was::

    signoff run signoff/windhover_bha.toml --release -j 8 --out build/release

It took 18 minutes and ended with::

    SIGNOFF PASS windhover_bha: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check, which the clean run wrote with ``--record``, also passed:
every main figure lies within 2% of runs/signoff.csv. Nothing was open, and
signoff/pending is empty.

Lines from the report that say what the release check left out::

    PASS  drc          3 of 3 items passed, 764 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 846 s
            note: not a full proof: 719 of 23314 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1080 s
            note: survivor 90 (control): rtl/whb_correlator.sv:282: u_detector.bnd_valid stuck at 1
            note: survivor 95 (control): rtl/whb_sram_512x32.sv:41: u_logger.g_memory[7].u_sram.ren_q stuck at 1
            note: survivor 104 (control): rtl/whb_bist.sv:44: u_bist.pin_last is never reset

The DRC of the clean sign-off run on the same GDS did run the kit's extra
rules and passed. Density was checked in neither run.

Continuous integration
----------------------

``.ci/run`` ran from a fresh clone of a18273e with an empty HOME, as a new
user would, with its apt step, and passed in 9 minutes 1 second against the
aim of 20 minutes. It ran on six of the fifteen cores, beside the release
check. The lock, design, bench, coverage and mutants checks took about 7
minutes of it, and the synthesis, the layout through placement, the
equivalence check, the early sign-off, the floorplan check, the BIST fault
cases and the four-state reset check the rest. An earlier run on commit
8d58145, before the bench's new search and reset checks, took 8 minutes 14
seconds on the whole machine. Nothing needed to be shortened.

What remains open
-----------------

The release notes (doc/release_notes.rst) and the README's status list what
stays open in release 1.0, each with its reason: the cell count above the
planned 32,000, three mutant survivors, DRC without density and with black
box macros, the timing models without the crossing bounds, the unknown
``test_scan_out`` in a netlist simulation of functional operation, and the
macro power correction that holds for the present workload only.
