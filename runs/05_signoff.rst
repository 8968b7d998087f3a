Whole sign-off
==============

The whole sign-off (``signoff run signoff/windhover_bha.toml --record``,
8 jobs) ran on the routed layout of commit e1d5239 with the RTL, bench and
constraints of commit f24f142, in both modes (func and shift) at the slow,
typical and fast corners. It ended with::

    SIGNOFF PASS windhover_bha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines from the report:

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  lvs          11 of 11 items passed
            note: black boxes, not checked inside: the kit's two SRAM macros

=============================== ==============
Figure                          Value
=============================== ==============
setup slack, worst mode/corner  +0.662 ns
hold slack, worst mode/corner   +0.066 ns
clock latency (sign-off)        1.282 ns
clock skew (sign-off)           0.204 ns
workload power                  73.29 mW
IR drop at workload power       0.309%
throughput                      115.009 Msym/s
detection latency               11 cycles
synthesized cells               39,165
placed cells (no fill)          50,125
utilization, final              56.4%
router violations               0
=============================== ==============

The figures are in runs/signoff.csv. The project's own checks
(``make own-checks``) ran afterwards on the same layout and passed: the
floorplan check (33 items), the clock tree check at three corners (worst
insertion 1.423 ns and skew 0.478 ns at the slow corner), the four-state
reset check (2 cases), the scan shift through all eight chains and the 17
BIST fault cases.

What was not checked
--------------------

The DRC ran without the density rules, and the macros are black boxes to
DRC and LVS. The rtl check rests on random cycles for 711 compare points in
the correlator segments. The mutants check passed its bars with six
survivors, listed in the README with the reason each is still open;
one of them (the lanes' mismatch allowance) survived the test added for it,
which catches the same fault when it is planted by hand in every lane.
