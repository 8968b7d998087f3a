Clean sign-off
==============

``make signoff`` ran once from a fresh clone of commit 093c7e2 with an empty
build folder, on 8 threads, and took 32 minutes 55 seconds. It synthesized
the RTL, built the layout to GDS, ran the whole sign-off
(``signoff run signoff/windhover_bha.toml -j 8 --record``), then the
project's own checks and the cell count. It ended with::

    SIGNOFF PASS windhover_bha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF and the synthesized netlist of this run are byte for byte
those of the working build of commit d5ff682 (same SHA-256), from which the
views and the integration figures were taken.

.. image:: 08_layout.png
   :width: 60%

Lines from the sign-off report::

    PASS  equiv        6 of 6 items passed, 155 s
    PASS  slack        42 of 42 items passed, 255 s
    PASS  lvs          11 of 11 items passed, 499 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
    PASS  clocks       16 of 16 items passed, 595 s
    PASS  power        4 of 4 items passed, 760 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  rtl          7 of 7 items passed, 836 s
            note: not a full proof: 719 of 23314 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed, 872 s
    PASS  ir           2 of 2 items passed, 873 s
    PASS  mutants      2 of 2 items passed, 1190 s
            note: survivor 90 (control): rtl/whb_correlator.sv:282: u_detector.bnd_valid stuck at 1
            note: survivor 95 (control): rtl/whb_sram_512x32.sv:41: u_logger.g_memory[7].u_sram.ren_q stuck at 1
            note: survivor 104 (control): rtl/whb_bist.sv:44: u_bist.pin_last is never reset
    PASS  drc          3 of 3 items passed, 1807 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s

The goals check holds the die area of 2,958,197.76 µm² against the limit
of 2,958,200 µm² of the RTL-freeze outline.

Own checks
----------

=============================== ==============================================
Check                           Result
=============================== ==============================================
floorplan and scan chains       33 items passed, 8 of 8 chains through all
                                7,262 scan flops
clock tree, clk_core            insertion 1.410 / 0.924 / 0.644 ns and skew
                                0.436 / 0.275 / 0.188 ns at slow / typ / fast
four-state reset check, RTL     2 of 2 cases as expected
four-state reset check, final   2 of 2 cases as expected (``test_scan_out``
netlist                         left unchecked, see the README)
scan shift, final netlist       8 of 8 chains shift at their stitched length
BIST fault cases                17 of 17 as expected
cell count                      every cell has a known origin
=============================== ==============================================

The equivalence check of the placed netlist against the RTL (``make
equivalence``, part of ``make test``) ran afterwards on the same build and
proved the two equal in 42 seconds, with registers without reset free after
the reset and without taking the reference's unknown values as free.

Placed cells by origin
----------------------

The count comes from ``make cell-count`` on the final layout. The first
column is the same sorting on the layout of runs/05_signoff.rst.

================================================== ======== ========
Origin                                             runs/05  this run
================================================== ======== ========
synthesized logic still in place                     37,833   37,360
tie cells                                             1,284      851
port buffers                                            188      188
planned trees (scan enable, reset, gate enables)          0    1,187
design repair (slew, load, fanout)                    4,988    1,762
setup repair                                          1,704    2,503
clock-gate copies                                     1,059    1,062
clock tree buffers                                    1,554    1,192
hold buffers                                          1,513    1,574
antenna diodes                                            2        1
placed cells without fill                            50,125   47,680
================================================== ======== ========

Four causes made up most of the 11,000 cells added in layout, and each was
found in the trees of the final layout:

- The twelve tie cells of synthesis hold about 5,500 pins (the reset pins of the
  flops without reset, the SRAMs' A_DLY pins and two constant data inputs).
  Repair split them into 1,284. Placement now gives each group of up to
  eight pins within 100 µm its own tie cell, and repair leaves those.
- The scan enable reaches 7,270 scan flops and the 1,062 gate copies. Repair
  built its tree for slew from the smallest buffer, 15 levels deep with 5.5
  loads a net, which took 2,084 cells. The flow also timed ``test_scan_en``
  and ``test_mode`` at the 115 MHz test budget, which no sign-off mode asks
  for because both modes hold them constant. Placement now plans the trees
  of every non-clock net of more than 64 loads for the fanout limit of 8,
  and the flow constraints give the two pins the tester period.
- At global route, design repair put one buffer on each of 1,113 nets with
  no slew, load or fanout violation. Repair now runs only where a limit is
  broken, and at global route and after detailed routing none was.
- Placement did not read the layout hook, so the router's repairs against
  crosstalk stayed on there (52 nets at the resets and macro inputs). It
  reads the hook now, like every later stage.

Setup repair still rebuilt 469 cells of the planned scan enable tree into
inverter pairs, although that net has 11 ns of slack in the flow, so the
tree holds 1,422 cells in all against 2,084 before. This was left.

The rest serves a limit. The planned trees and design repair meet the
fanout limit of 8 and the slow corner's slew and load limits. The port
buffers are the buffer at each switching port that the electrical check
asks for. 1,517 of the 1,574 hold buffers lie on paths into SRAM pins,
whose hold time is 0.85 ns at the slow corner. The synthesized count itself
moved from 39,165 to 38,699 cells (the sign-off's count), with the bounded
reads of the specification's freeze section and the test-pin budget of the
flow constraints.

Before and after
----------------

=================================== ============ ============
Figure                              runs/05      this run
=================================== ============ ============
setup slack, worst mode and corner  +0.662 ns    +0.960 ns
hold slack, worst mode and corner   +0.066 ns    +0.046 ns
clock latency (sign-off)            1.282 ns     1.291 ns
clock skew (sign-off)               0.204 ns     0.181 ns
clk_core insertion, own check, slow 1.423 ns     1.410 ns
clk_core skew, own check, slow      0.478 ns     0.436 ns
workload power                      73.29 mW     74.07 mW
macro power                         0.09 mW      0.18 mW
worst IR drop (VSS)                 0.309%       0.301%
at 1.25 times the power             0.386%       0.376%
synthesized cells (sign-off)        39,165       38,699
placed cells without fill           50,125       47,680
cell area                           899,260 µm²  882,158 µm²
utilization, final                  56.4%        55.8%
wire length                         3.28 m       3.23 m
global route overflow               0            0
router and DRC violations           0            0
mutant survivors                    6            3
=================================== ============ ============

The worst hold slack is the removal check from ``presetn`` to the APB reset
synchronizer in shift mode at the fast corner, where ``test_mode`` takes the
reset straight from the port. The flow constraints give the resets no hold
check, as in operation, so this path gets no repair margin, and its slack
moved with the new placement. The flow's hold margins were not changed. The power now
holds the macros' missing clock-pin energy (runs/04_power_ir.rst, section
Macro power), and the drop is broken down in the IR drop report
(doc/ir_report.rst).

Not checked
-----------

The DRC ran without the density rules, and the SRAM macros are black boxes
to DRC and LVS. The rtl check rests on random cycles for 719 of 23,314
compare points in the correlator segments. Three mutants survive, each
argued in the README to be invisible at the ports. ``make own-checks-fail``
and the views were run on the working build of the same layout, not in
this run.
