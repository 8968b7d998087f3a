Release 1.3
===========

Release 1.3 is commit b477a83. It holds the RTL, testbench, ECO patches,
constraints, flow and ECO script of commit bf6a2b7 and adds documents and
run records. The release check ran on the build of the clean sign-off run
(runs/20_scan_out_eco.rst), after that clone was brought to b477a83. The
commits between them change only the README, documents, pictures and run
records, so no stage was rebuilt. The command was::

    signoff run signoff/windhover_bha_eco1.toml --release -j 8

It took 23 minutes 50 seconds and ended with::

    SIGNOFF PASS windhover_bha_eco1: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the ECO's figures with its rows in
runs/signoff.csv and passed, and nothing is open (signoff/pending is
empty). Lines from the report::

    PASS  equiv        6 of 6 items passed, 166 s
    PASS  frozen       6 of 6 items passed, 175 s
    PASS  bench        15 of 15 items passed, 313 s
    PASS  drc          3 of 3 items passed, 740 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  coverage     3 of 3 items passed, 893 s
    PASS  gatesim      22 of 22 items passed, 1234 s
    PASS  mutants      2 of 2 items passed, 1418 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The release check leaves out the kit's extra DRC rules, which the clean
run did run, and density was not checked in either. Its mutant survivors
are those of the clean run and of release 1.2 (14, 91, 95 and 105). The
release check was run on the ECO's configuration only. The base
configuration gave SIGNOFF PASS on the release 1.2 layout in the clean
run, and its release check of release 1.2 is in runs/19_release.rst.

``.ci/run`` ran from a fresh clone of b477a83 with an empty HOME, its apt
step included, and passed in 11 minutes 46 seconds. A run from a fresh clone of 60a73ea, whose
files other than documents and records are those of the release, had
passed in 12 minutes 14 seconds beside the end of the clean run's checks.

The hand-off views of release 1.3 were rebuilt from the ECO's layout by
``make eco1-views`` on the clean run's build, and every model clock check
passed.
