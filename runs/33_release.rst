Release 2.2: release checks and continuous integration
======================================================

Both configurations were judged with ``signoff run --release`` on the build
of the clean run (runs/32_clean_signoff.rst), in its clone of commit
3fe0739 with the ``runs/signoff.csv`` that its ``--record`` runs wrote. The
release commit, cd3d99a, holds that file unchanged and adds only
documents and run records, none of which the sign-off reads as an input.
The two runs ran one after the other on 8 threads:

::

    signoff run signoff/windhover_bha.toml --release -j 8
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 715 s
    PASS  mutants      2 of 2 items passed, 1478 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS windhover_bha: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/windhover_bha_130.toml --release -j 8 --out build/release130
    PASS  drc          3 of 3 items passed, 697 s
    PASS  ir           2 of 2 items passed, 1208 s
    SIGNOFF PASS windhover_bha_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each took about 25 minutes. The record check compared each run's figures
with those that the clean run recorded, and all 20 matched within their
tolerances.

Neither grade has a pending list, and the lock check compared the two
limits files alone.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of commit 3fe0739, with an empty HOME and an
empty build folder, passed in 867 s (14 minutes 27 seconds), while the
clean run's 130 MHz sign-off shared the machine. The release commit adds
only documents and run records to that commit. It ran both grades' bench
runs and lock checks, the base configuration's coverage and mutants, the
planted ``test_scan_out`` and REF_WAIT cases, the scan checker's own tests
(the new short ones fill among them) and the rest of ``make test``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 576 s
    scan-out-plant: constant caught: ERROR 4.348 ns edge 1 [apb] test_scan_out 01 with test_mode low
    ref-wait-plant: caught: FATAL: build/ref_wait_plant/whb_ctrl.sv:392: whb_ctrl: reg_rdata takes REF data one edge after ref_addr changed
    scan shift: FAIL: the ones fill of 5 shifts is shorter than the longest chain (6)
    exit 0 after 867 s

The last ``scan shift`` line is the checker's own test of a short ones
fill, which must fail.
