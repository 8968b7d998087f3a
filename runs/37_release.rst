Release 2.3: release checks and continuous integration
======================================================

Both configurations were judged with ``signoff run --release`` on the build
of the clean run (runs/36_clean_signoff.rst), in its clone of commit
eb4970e with the ``runs/signoff.csv`` that its ``--record`` runs wrote. The
release commit, 634576a, holds that file unchanged and adds only
documents, run records and comments, none of which the sign-off reads as
an input.
The two runs ran one after the other on 8 threads, each into a folder of
its own, while ``make own-checks-fail`` and ``make equiv-130-fail`` ran
on the same build:

::

    signoff run signoff/windhover_bha.toml --release -j 8 --out build/release115
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1093 s
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  mutants      2 of 2 items passed, 1948 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS windhover_bha: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/windhover_bha_130.toml --release -j 8 --out build/release130
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 985 s
    PASS  ir           2 of 2 items passed, 1366 s
    PASS  mutants      2 of 2 items passed, 1617 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS windhover_bha_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two runs took 3,586 s together (about 33 and 27 minutes).

The record check compared each run's figures with those that the clean
run recorded, and all 20 matched within their tolerances.

Neither grade has a pending list, and the lock check compared the four
locked limits files.

``make equiv-130-fail`` on the same build::

    expect_check_fail: equiv failed as it must: outputs: 1 of 110 outputs differ from the synthesised netlist: test_scan_out[3]
    expect_check_fail: rtl failed as it must: outputs: 1 of 110 outputs differ from the RTL: test_scan_out[3]
    expect_check_fail: all 2 checks failed on the planted fault

Continuous integration
----------------------

``.ci/run`` from a fresh clone of commit eb4970e, with an empty HOME and an
empty build folder, passed in 996 s (16 minutes 36 seconds), while the
clean run's 115 MHz sign-off shared the machine. The release commit adds
only documents, run records and comments to that commit. It ran both grades' bench
runs and lock checks, the base configuration's coverage and mutants, the
new memory test exit cases, the planted ``test_scan_out`` and REF_WAIT
cases, the scan checker's own tests and the rest of ``make test``::

    PASS  bench        16 of 16 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 607 s
    run_cases: ok  six_dwells                   expect pass                        3.4 s
    run_cases: ok  sweep                        expect pass                       48.2 s
    scan-out-plant: constant caught: ERROR 4.348 ns edge 1 [apb] test_scan_out 01 with test_mode low
    ref-wait-plant: caught: FATAL: build/ref_wait_plant/whb_ctrl.sv:392: whb_ctrl: reg_rdata takes REF data one edge after ref_addr changed
    floorplan check: all passed
    exit 0

The equivalence check proved the placed netlist equal to the RTL, and the
early sign-off on the placed DEF passed its four checks.
