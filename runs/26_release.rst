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
    LOCK N/A: there is no ../shared, so nothing was compared
    exit 0

So the README's recipe for release 1.3 (its commit, an empty build folder,
``make signoff``) gives its recorded SIGNOFF PASS, as for any new user.

CI
--

``.ci/run`` from a fresh clone of commit 619e48d, with an empty HOME and
an empty build folder, beside the clean sign-off run of f2c1ab7 on 8
threads, passed in 849 s (14 minutes 9 seconds). It ran both grades' bench
runs, the base configuration's coverage and mutants, the planted
``test_scan_out`` and REF_WAIT cases and the rest of ``make test``.
