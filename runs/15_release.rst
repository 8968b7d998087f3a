Release 1.1
===========

Release 1.1 is commit c0a2957. It holds the RTL, testbench, constraints and
flow of commit 6f54ce4 and adds documents and run records. The release
check ran on the build of the release 1.1 clean sign-off run
(runs/14_clean_signoff.rst), after that clone was brought to c0a2957. The
commits between them change only the README, documents, pictures and run
records, and the final DEF and synthesized netlist of that build are byte
for byte those of the working build of 6f54ce4. The command was::

    signoff run signoff/windhover_bha.toml --release -j 8 --out build/release

It took 18 minutes 36 seconds and ended with::

    SIGNOFF PASS windhover_bha: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the figures with runs/signoff.csv of the release
commit and passed. The mutant and coverage bars rest on the held testbench
alone, since the configuration names no extra testbench::

    PASS  coverage     3 of 3 items passed, 693 s
    PASS  mutants      2 of 2 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 654 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Note that the release check leaves out the kit's extra DRC rules, which the
clean sign-off run did run, and that density was not checked in either.

``.ci/run`` ran from a fresh clone of c0a2957 with an empty HOME, its apt
step included, and passed in 9 minutes 35 seconds. It ran at low priority
beside the release check, so it would be faster alone. A run from a fresh
clone of 6f54ce4 passed in 7 minutes 43 seconds beside the clean sign-off.
