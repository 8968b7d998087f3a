Release 2.0: release checks
===========================

Release 1.3 beside the new lock
-------------------------------

The lock now holds the testbench of release 2.0 and the 130 MHz limits, so
a rebuild of release 1.3 at its commit beside that lock would fail the lock
check. In a fresh clone with no lock beside it, ``signoff lock`` compared
nothing, at the first commit of this release (f43216b) and at release 1.3
(b477a83)::

    $ git checkout -q b477a83 && signoff lock
    LOCK N/A (no lock beside the checkout, so nothing was compared)
    exit 0

So the README's recipe for release 1.3 (its commit, an empty build folder,
``make signoff``) gives its recorded SIGNOFF PASS, as for any new user.

CI
--

``.ci/run`` from a fresh clone of the release commit, 454d22c, with an
empty HOME and an empty build folder, passed in 687 s (11 minutes 27
seconds), beside the release checks below on 8 threads. It ran both
grades' bench runs, the base configuration's coverage and mutants, the
planted ``test_scan_out`` and REF_WAIT cases, the scan checker's own tests
and the rest of ``make test``. An earlier run from commit 619e48d, beside
the clean sign-off run of f2c1ab7, passed in 849 s.

Release checks
--------------

``signoff run --release`` of both configurations ran one after the other on
the build of the clean run (runs/25_clean_signoff.rst) brought to the
release commit 454d22c, which differs from the clean run's commit 6a0bba8
in documents, run records and ``scripts/area_breakdown.py`` alone, on 8
threads::

    signoff run signoff/windhover_bha.toml --release -j 8
    PASS  record       20 of 20 items passed
    SIGNOFF PASS windhover_bha: 30 passed; not applicable: frozen, rebuilt, levels, faults
    (1,377 s)

    signoff run signoff/windhover_bha_130.toml --release -j 8
    PASS  record       20 of 20 items passed
    SIGNOFF PASS windhover_bha_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    (1,197 s)

Nothing was open in either: tb/pending holds only the locked row, whose key
names no check. The record check compared each run's figures with the rows
that the clean run wrote to runs/signoff.csv. As in earlier releases, the
release runs left out the kit's extra DRC rules ("this is a release of over
10,000 cells"), which the clean run's sign-offs ran, and checked no
density.
