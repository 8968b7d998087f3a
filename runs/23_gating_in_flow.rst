Scan output gating in the flow, signed off at 115 MHz
=====================================================

Commit f43216b takes the release 1.3 ECO into the flow: scan stitching gates
each ``test_scan_out`` bit with ``test_mode`` (``flow/scan_stitch.tcl``),
the ECO's script, configuration, patches and targets are gone, and the
held testbench of release 1.3 (with its ``test_scan_out`` check) is the
project's bench. The clk_core period is still 8.695 ns everywhere, and the
flow is that of release 1.3 otherwise. ``make signoff`` ran once on that
commit in a build folder that held nothing of release 1.3 (synthesis,
layout to GDS, sign-off with ``--record``, own checks, cell count), on 8
threads, and ended::

    SIGNOFF PASS windhover_bha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed (floorplan and scan, clock tree, four-state reset on
the RTL and the final netlist, scan shift with its capture step, BIST
faults, current density, window activity). ``make own-checks-fail`` then
failed once: its copy of the netlist with the gates bypassed dropped the
space that ends an escaped net name, so the four-state check failed on a
syntax error and not on ``test_scan_out``. With that mended (commit
6f4224d) it saw each of its ten planted faults fail, the three new ones
among them:

========================================== ================================================
Planted fault                              Result
========================================== ================================================
the eight gates' other input on the        scan shift fails: 8 of 8 ports lose their last
buffered ``test_scan_en``                  bit when scan enable falls
gate 3's other input moved to the scan     floorplan check fails: chain 3 ends at nothing,
enable net in the placed DEF               7 of 8 chains end through a ``test_mode`` gate
the eight gates bypassed by buffers        four-state check fails:
                                           ``unknown_output_test_scan_out``
========================================== ================================================

The stitching
-------------

::

    pass: 8 of 8 scan chains run from input to output, through 7262 of 7262 scan flops
    pass: 8 of 8 scan chains end through one test_mode gate

``make cell-count`` gives nine cells of the new origin, "scan output
buffers and test_mode gates" (the eight ``scan_out_gate_<i>`` and
``scan_out_mode_buffer``), and 42,741 placed cells without fill. The
held bench's gate simulation passes on the final netlist in every run from
all four start states (gatesim: 22 of 22), which the 1.2 netlist failed in
every run. ``make scan-out-plant`` runs the held bench on two copies of
the RTL with ``test_scan_out`` planted non-zero; each is caught at the first
clk_core edge::

    scan-out-plant: constant caught: ERROR 4.348 ns edge 1 [apb] test_scan_out 01 with test_mode low
    scan-out-plant: chain caught: ERROR 4.348 ns edge 1 [apb] test_scan_out xx with test_mode low

Figures
-------

============================== ========================= =========================
Figure                         release 1.3 (runs/20)     commit f43216b
============================== ========================= =========================
setup, func, slow              +0.337 ns                 +0.736 ns
hold, worst (func, fast)       +0.091 ns                 +0.091 ns
placed cells without fill      42,804                    42,741
cell area                      862,830.7 µm²             862,720.0 µm²
wire length                    3.023 m                   3.026 m
workload power                 75.46 mW                  75.55 mW
worst static drop at the       0.268% (VSS)              0.264% (VSS)
workload's power
clk_core insertion, skew       1.767, 0.522 ns           1.534, 0.450 ns
(own check, slow)
global route overflow          1 track on 1 edge         2 tracks on 2 edges
============================== ========================= =========================

The layout is new, so the figures move: the worst setup path is now a read
register of record bank 4 (+0.736 ns), and the REF readback, which the
constraints still time in one cycle here, is no longer the worst. Global
route ended with two edges one track over, both under TopMetal1 straps
(the edge above segment 1's reference words at x = 936 µm, and one in the
frequency estimator at x = 1,116 µm). The flow then went on to detailed
routing, which ended with no violation; runs/24_strap_density clears these
edges for the layouts that follow.
