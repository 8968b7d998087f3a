Release 2.1: release checks
===========================

Release checks
--------------

``signoff run --release`` of both configurations ran one after the other on
the build of the clean run (runs/28_clean_signoff.rst) brought to the
release commit 4ee976a, which differs from the clean run's commit db95d41
in documents and run records alone, on 8 threads::

    signoff run signoff/windhover_bha.toml --release -j 8
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS windhover_bha: 30 passed; not applicable: frozen, rebuilt, levels, faults
    exit 0 after 1439 s

    signoff run signoff/windhover_bha_130.toml --release -j 8
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS windhover_bha_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    exit 0 after 1468 s

Nothing is open in either configuration: neither the bench nor the
sign-off has a pending list, and the lock holds the two grades' limits
alone.

CI
--

``.ci/run`` from a fresh clone of the release commit, 4ee976a, with an
empty HOME and an empty build folder, passed in 650 s (10 minutes 50
seconds), beside the release checks above on 8 threads. It ran both
grades' bench runs (twelve each) and lock checks, the base configuration's
coverage and mutants (29 of 30 and 17 of 20 caught), the planted
``test_scan_out`` and REF_WAIT cases, the scan checker's own tests and the
rest of ``make test``. The lock check passed on the changed bench::

    PASS  lock         2 of 2 items passed, 0 s
    ci exit 0 after 650 s

Hand-off views
--------------

The final DEF and netlist are byte for byte those of release 2.0, and the
GDS differs only in its date stamps (runs/28_clean_signoff.rst), so the
hand-off views of release 2.0 stand and were not written again.
