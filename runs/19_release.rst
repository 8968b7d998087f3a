Release 1.2
===========

Release 1.2 is commit e9ab8a7. It holds the RTL, testbench, constraints and
flow of commit 223e760 and adds documents and run records. The release
check ran on the build of the release 1.2 clean sign-off run
(runs/18_clean_signoff.rst), after that clone was brought to e9ab8a7. The
commits between them change only the README, documents, pictures, run
records and the log excerpts of the mutant proofs, so no stage was rebuilt.
The command was::

    signoff run signoff/windhover_bha.toml --release -j 6

It took 28 minutes 40 seconds and ended with::

    SIGNOFF PASS windhover_bha: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the figures with runs/signoff.csv of the release
commit and passed, and nothing is open (signoff/pending is empty). The
configuration names no extra testbench, so the mutant and coverage bars
rest on the testbench alone::

    PASS  bench        15 of 15 items passed, 981 s
    PASS  coverage     3 of 3 items passed, 1020 s
    PASS  gatesim      22 of 22 items passed, 1479 s
    PASS  mutants      2 of 2 items passed, 1712 s
    PASS  drc          3 of 3 items passed, 822 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The release check leaves out the kit's extra DRC rules, which the clean
sign-off run did run, and density was not checked in either. Its mutant
survivors are those of the clean run (14, 91, 95 and 105).

``.ci/run`` ran from a fresh clone of e9ab8a7 with an empty HOME, its apt
step included, and passed in 8 minutes 26 seconds, beside the release
check.

The final DEF and netlist are byte for byte those of release 1.1, so the
hand-off views of release 1.1 stand for release 1.2 and were not rebuilt.
