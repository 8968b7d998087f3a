Release 1.3 at 7.692 ns: where the 130 MHz grade starts
========================================================

Before any change for the faster grade, the RTL and flow of release 1.3
(commit 360361f) were synthesized and placed with the clk_core period of the
functional constraints set to 7.692 ns, every figure that follows the
period with it (the crossing bounds and the 40% test port budget). That was
the only change: no multicycle path, no scan output gating in the flow. The
run went on through the clock tree and global route, on 8 threads, and
stopped there (``make groute``, build folder of its own).

.. image:: 22_place.png
   :width: 60%

Placement, after repair
-----------------------

Placement (``flow/place.tcl``: global placement, scan stitching, port
buffers, planned trees, slew and load repair, setup repair to 0 ns, detailed
placement) ended at the slow corner on placement wires, ideal clocks::

    worst setup slack, slow corner (ns)     -0.072
    setup TNS, slow corner (ns)             -0.307

Every failing endpoint, by unit (``scripts/report_endpoints.tcl`` on
``3_place.odb`` with ``SLACK_MAX=0``, grouped by
``scripts/endpoint_units.py``)::

    unit                         endpoints  worst ns  worst endpoint
    u_logger                            12    -0.072  u_logger.g_memory[0].u_sram.rdata[1]$_DFF_P_/D

All twelve are bits 0 to 11 of the read register of record bank 0, word 0
(``u_logger.g_memory[0].u_sram.rdata``), fed by the macro's ``A_DOUT``. No
endpoint of u_ctrl, the correlator, the detector or the search failed: setup
repair on placement wires closed them, the REF readback among them, which is
still timed in one cycle here.

Clock tree and global route
---------------------------

============================ =========== =========== ===========
Stage (flow's own timing)    setup, slow hold, slow  hold, fast
============================ =========== =========== ===========
clock tree, after repair     +0.081 ns   +0.148 ns   +0.100 ns
global route, after repair   +0.164 ns   +0.247 ns   +0.100 ns
============================ =========== =========== ===========

At global route the endpoints with less than 0.3 ns of slack were all in
u_logger again (23 of them, worst +0.168 ns at the same register, from the
endpoint report on ``5_groute.odb`` with global-route parasitics and the
tree propagated). Below 0.5 ns there were also five in the correlator's
held metric (+0.338 ns), five in the search's schedule read register
(+0.432 ns) and three in correlator segment 3 (+0.455 ns).

Global route ended with an overflow of 6 tracks on 5 gcell edges, against
the one edge of release 1.3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          264995         68522           25.86%             0 /  2 /  5
    Metal4          378922        115407           30.46%             0 /  1 /  1
    Total          1692957        408856           24.15%             0 /  3 /  6

Every overflowing edge has a vertical capacity of 3, and each lies under a
TopMetal1 strap of the dense part of the grid (for example x = 936 to 943 µm,
under the VSS strap at 937.6 to 942.6 µm). runs/24_strap_density follows
that up.

What this decided
-----------------

* The flow's repairs reach 7.692 ns at placement, tree and global route
  without an RTL change; the read registers of the record SRAMs are the
  paths that set the clock.
* The overflow under the straps, not timing, is what stands between this
  flow and detailed routing at the new period.
