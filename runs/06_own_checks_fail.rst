Own checks on bad inputs and on the final netlist
=================================================

The project's own checks ran on a copy of the latest complete build. Its
synthesis inputs match the RTL and constraints of this branch, and its
clock tree stage was built from the placed database that the floorplan
check reads. Each check was first run on the good layout, then on an input
with one planted fault. The scan shift and the four-state reset check were
also moved onto the final netlist (``build/layout/6_final.v``, written by
the final stage without fill cells).

Checks on bad inputs
--------------------

``make own-checks-fail`` plants each fault in a copy under
``build/own_checks_fail``, runs the check with the same command as its own
make target, and exits nonzero if a check passes or fails without naming
the planted fault. All five checks failed as they must::

    own-checks-fail: all 5 checks failed on their bad inputs

======================= ================================================ ===========================================
Check                   Bad input                                        Result
======================= ================================================ ===========================================
floorplan               bank 0 word 0 (``u_logger.g_memory[0]``) moved   2 of 33 items fail: halos, bank 0 row
                        10 µm west in a copy of ``3_place.def``
floorplan               pin ``apb_paddr[0]`` moved 5 µm south, off the   1 item fails: signal pins on their edges
                        north edge, in a copy of ``3_place.def``
clock tree              ``MAX_SKEW=0.4`` ns on ``6_final.def``, below    slow corner fails with 0.478 ns
                        the 0.478 ns measured at the slow corner
four-state reset (RTL)  ``irq_enable`` of the control unit left without  case ``reset`` fails, unknown ``apb_prdata``
                        reset in a copy of the control unit's RTL
scan shift (netlist)    SCD of ``u_apb.apb_prdata[0]`` tied low in a     chain 7 broken
                        copy of ``6_final.v``
======================= ================================================ ===========================================

The clock tree check already took its limits from the environment
(``MAX_LATENCY`` and ``MAX_SKEW``), so its default limits of 3.0 ns and
0.6 ns are unchanged. The lines below are those the checks printed, as
``make own-checks-fail`` shows them.

Floorplan check, macro moved (``openroad -no_init -exit
scripts/check_floorplan.tcl`` with ``PLACE_DEF`` on the copy). The check
names 56 rows, ROW_338_1 to ROW_393_1, of which the first two are shown::

      row ROW_338_1 enters the halo of u_logger.g_memory\[0\].u_sram.u_macro
      row ROW_339_1 enters the halo of u_logger.g_memory\[0\].u_sram.u_macro
    FAIL: macro halos of 20.0 um are kept
    FAIL: bank 0 words 0 to 2 form a row flush east
    floorplan check: 2 failed

Floorplan check, pin moved::

      apb_paddr[0] is not on the north edge (134.30 1506.28 Metal2)
    FAIL: signal pins on their edges: 84 west on Metal3, 108 north on Metal2 in the window
    floorplan check: 1 failed

Clock tree check (``MAX_SKEW=0.4 DEF=build/layout/6_final.def openroad
-no_init -exit scripts/check_clock_tree.tcl``)::

    clock check: clk_core sinks: 7169 flip-flops, 1067 clock gates, 20 macro pins (93 sinks on other clocks)
    corner  flop_min  flop_max  gate_min macro_min insertion      skew  result
    slow       1.216     1.423     0.945     1.222     1.423     0.478  FAIL
    typ        0.795     0.923     0.621     0.800     0.923     0.302  pass
    fast       0.547     0.638     0.432     0.559     0.638     0.206  pass
    clock check: FAIL: insertion delay over 3.0 ns or skew over 0.4 ns

Four-state reset check (``make xcheck`` with ``RTL_FILES`` naming the
changed copy and ``XCHECK_DIR=build/own_checks_fail/xcheck``)::

    run_cases: ok  unknown_write_data           expect fail:unknown_output_apb_prdata    0.7 s
    run_cases: BAD reset                        expect pass                        0.7 s  FAIL: unknown_output_apb_prdata (see build/own_checks_fail/xcheck/reset.log)
    run_cases: 1 of 2 cases went wrong: reset
    xcheck: apb_prdata is 00000000000000Xx at 1153.100 ns
    xcheck: check failed: unknown_output_apb_prdata
    xcheck: 142 register reads, 1 unknown samples
    FATAL: tests/xcheck/xcheck_tb.sv:69: xcheck: RESULT FAIL case=reset checks=1 reason=unknown_output_apb_prdata

Scan shift (``make scan-shift`` with ``SCAN_NETLIST`` on the copy)::

        6 clk_core   1025   1025     3071  ok
        7 pclk         93      -     4003  broken: the input never comes out
    scan shift: FAIL: 1 of 8 chains

Final netlist
-------------

Until now the scan shift ran on the netlist written from the placed
database, before the clock gate copies, the clock trees, hold repair and
the routed repair. ``make scan-shift`` now simulates ``6_final.v``. All
eight chains shift at their stitched length::

    scan-shift: build/layout/6_final.v, 7262 scan flops
    scan shift: 4096 cycles logged, 8 chains
    scan shift: PASS: all 8 chains shift at their stitched length

The four-state reset check runs on the final netlist as ``make
xcheck-netlist`` and is part of ``make own-checks``. On its first run the
``reset`` case failed on ``test_scan_out`` alone::

    xcheck: test_scan_out is 00000000000000xX at 73.916 ns
    xcheck: check failed: unknown_output_test_scan_out
    xcheck: 142 register reads, 7475 unknown samples

This is no simulation pessimism. The RTL ties ``test_scan_out`` low, and
in the netlist each bit is the Q of the last flop of its chain. Several of
those flops take no reset (for example ``u_events.entry[5][58]`` at the end
of chain 0), so the port shows X in functional operation until they are
written. A netlist run (``+netlist``) therefore leaves ``test_scan_out``
unchecked and prints its last value instead. Every other output was known
at every sample, and the netlist gave the same events, interrupt status and
record words as the RTL.

In the ``unknown_write_data`` case the netlist fails earlier than the RTL,
on ``evt_valid`` instead of a read-back on ``apb_prdata``. The unknown
control words reach the event bus through the gates, while the RTL's if
statements take them as false. The netlist case table expects that reason.

======================================= ====================================== =====================================================
Check                                   Before                                 Now
======================================= ====================================== =====================================================
scan shift                              placed netlist, 8 chains pass          final netlist, 8 chains pass, 3,071 to 4,003 bits each
four-state reset, case ``reset``        RTL passes                             RTL passes, final netlist passes with ``test_scan_out``
                                                                               unchecked (0 unknown samples)
four-state reset, unknown write data    RTL fails on ``apb_prdata``            RTL fails on ``apb_prdata``, netlist on ``evt_valid``
floorplan check                         33 items pass                          33 items pass
clock tree check                        skew 0.478 ns at slow, limit 0.6 ns    unchanged
======================================= ====================================== =====================================================

What was not run
----------------

The whole ``make signoff`` was not run, and neither were the GDS and the
sign-off command. The BIST fault cases were not run, because their rule
starts one simulation per thread of the pinned count of 8. The copied
layout hash files name the hook of another checkout, so the targets ran
with ``make -o`` on the floorplan, placed and final databases to keep make
from rebuilding the layout. OpenROAD ran on one thread (``OPENROAD="openroad
-no_init -exit -threads 1"``).

The simulations run without timing, so the scan shift shows that every
chain is connected in order through the final netlist, not that it shifts
at 25 MHz. Shift timing is left to the sign-off command's shift mode.
``test_scan_out`` being unknown in functional operation is listed as an
open point in the README.

Later checks
------------

Two checks came after this record, and each was seen to fail once by hand.
The cell count (``scripts/count_cells.tcl``) was given an empty synthesized
netlist with the final layout of the clean run, so that no cell had a known
origin::

    IN_DB=build/layout/6_final.odb SYNTH_NETLIST=/dev/null REPORT=/tmp/bad.rpt \
      <router> scripts/count_cells.tcl
    cell count: 0 cells in the synthesized netlist
    cell count: FAIL, 37360 cells of no known origin, such as {_1734_ (sg13g2_inv_1)} ...

It exited with 1. The scan shift check now also reads the simulator's exit
status, which it had ignored. On a copy of a passing log with the status
changed to 2 it printed::

    scan shift: FAIL: /tmp/w/sc/exit2.log: the simulator exited with 2

In the clean sign-off run (runs/08_clean_signoff.rst) both passed.
