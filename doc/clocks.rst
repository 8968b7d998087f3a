Clock trees
===========

Windhover-BHA has two clock trees. The clk_core tree starts at the west pin
and reaches every flip-flop of the core, every clock gate and the 20 clock
pins of the ten SRAM macros (A_CLK and A_BIST_CLK). The pclk tree starts at
the north pin and reaches the APB side. You build both with ``make cts``,
which reads ``3_place`` and writes ``4_cts``. The later stages route the
design and write ``5_groute``, ``5_route``, ``5_eco`` and ``6_final``, and
``make gds`` streams the final GDS.

========= =============== =====================================================
Target    Stage output    Content
========= =============== =====================================================
cts       ``4_cts``       clock gate copies, both trees, setup and hold repair
groute    ``5_groute``    global routes, repair on their wires, antenna diodes
route     ``5_route``     detailed routes
eco       ``5_eco``       repair on extracted wires and incremental routing
final     ``6_final``     filler cells, final DEF, Verilog netlist and SPEF
gds       ``6_final.gds`` the final DEF merged with the kit's cell and SRAM GDS
========= =============== =====================================================

The figures on this page come from one run of ``make gds THREADS=8`` on the
synthesized netlist with 39,175 cells and 7,262 flops.

Limits
------

The demodulator shares clk_core and balances its own tree against this one,
so the insertion delay of clk_core must be at most 3.0 ns and its skew at
most 0.6 ns at the slow, typical and fast corners. Every sink counts: the
clock pins of the flip-flops, the clock pins of the clock gates and the 20
macro clock pins. The insertion delay is the latest arrival of the rising
edge at any sink, and the skew is the latest minus the earliest arrival over
all sinks. Both are read with the late derate of the constraints (5%), so
they are slightly pessimistic.

Clock gates
-----------

A clock gate's clock pin sits one gate delay and one branch ahead of the
registers behind it. The eight gates of the release 1.0 RTL drove 78 to
1,620 registers each, and with a fanout limit of 8 the branch behind the largest one is four
buffer levels deep, so its clock pin arrived 1.0 ns before the last register
in a first build. That alone breaks the skew limit.

The tree stage therefore copies every gate before the tree is built. The
registers of each gate are halved across their longer side until each part
holds at most six registers within 40 µm (half perimeter). Each part gets its
own copy of the gate, placed at the centre of its registers, with the same
clock, enable and test enable. The gated nets get no tree of their own, so
each copy drives its registers directly. A copy drives at most six clock
pins over a short wire, which keeps the slew at the registers below 150 ps
at the typical corner.

The enable and ``test_scan_en`` nets then fan out to every copy, and the
repair after the tree gives them buffer trees. The copies keep the gate's
instance name with ``_copyN`` appended, and their gated nets likewise.

Release 1.1 loads most registers that hold their value between loads on
gated clocks, because the kit has no flip-flop with a load enable. Its RTL
has 65 gates, which drive 10 to 1,620 registers each. The table counts
them in the synthesized netlist of the release 1.1 sign-off run
(runs/14_clean_signoff.rst). The clock gating table of the specification
says when each one opens.

============ ===== ==================
Unit         Gates Gated flip-flops
============ ===== ==================
correlator   30    2,648
search       13    620
events       8     512
detector     5     277
BIST         1     211
logger       4     188
register map 3     168
APB (pclk)   1     32
total        65    4,656
============ ===== ==================

The correlator's 30 gates are the four of release 1.0 and one for each
segment's part of each reference word (26). The pclk tree reaches one gate
(``u_apb.u_read_gate``), where release 1.0 had none.

Tree structure
--------------

The tree builder uses sg13g2_buf_2 to sg13g2_buf_16, clusters at most 8
sinks under a leaf buffer within 60 µm, and bounds the skew among the
registers to 0.15 ns. The bound must be given, because without it the
builder spends skew on setup slack.

======================== =============== =========
Figure                   clk_core        pclk
======================== =============== =========
Sinks seen by the tree   7,189           93
Clock gates              962 (8 in RTL)  none
Tree buffers             1,076           21
Levels                   6 to 7          4
Leaf buffers             958             15
======================== =============== =========

The 1,097 tree buffers of both clocks in the final netlist are
61 × sg13g2_buf_16, 203 × sg13g2_buf_8, 686 × sg13g2_buf_4 and
147 × sg13g2_buf_2.

Measured figures
----------------

``scripts/check_clock_tree.tcl`` measures the figures in OpenROAD from a DEF
with the slow, typical and fast Liberty and the functional constraints. It
extracts a routed DEF with the platform's extraction rules and estimates a
placed one. It fails when a sink pin is not connected, when a sink has no
clk_core arrival at every corner, when fewer or more than 20 macro clock
pins are on clk_core, or when a limit is exceeded. You run it with::

    make clock-check CLOCK_CHECK_DEF=build/layout/6_final.def

``MAX_LATENCY`` and ``MAX_SKEW`` set other limits (in ns), and ``CHECK_SDC``
other constraints.

============ ======= ========= ========= ========= ========= ========= =====
Database     Corner  Flop min  Flop max  Gate min  Macro min Insertion Skew
============ ======= ========= ========= ========= ========= ========= =====
``4_cts``    slow    1.579     1.809     1.298     1.625     1.809     0.510
``4_cts``    typical 1.122     1.306     0.940     1.158     1.306     0.366
``4_cts``    fast    0.854     1.014     0.733     0.886     1.014     0.281
``6_final``  slow    1.217     1.441     0.950     1.249     1.441     0.491
``6_final``  typical 0.795     0.937     0.624     0.818     0.937     0.312
``6_final``  fast    0.549     0.650     0.438     0.572     0.650     0.212
============ ======= ========= ========= ========= ========= ========= =====

All times are in ns. The placed figures of ``4_cts`` are pessimistic, since
the estimate lengthens the trunk wires. In both databases the earliest sink
is a copy of a clock gate and the latest a register of the correlator, so
the skew is set by the gate delay plus the spread of the registers. The
largest clock pin slew in ``6_final`` at the typical corner is 125 ps.

Note that the macro clock pins have a small load, so a leaf buffer that
drives only macro pins is fast. Watch the macro column after a change of the
floorplan: these pins set the lower bound when no gate is earlier.

SRAM clock lead
---------------

The SRAM inputs need 0.85 ns of hold at the slow corner. With the SRAM
clock pins on the registers' latency, most inputs took two delay cells.
The tree stage therefore sets a latency of -0.3 ns on the 20 macro clock
pins before the tree is built, and the tree builder turns it into skew, so
the SRAMs are clocked about 0.3 ns ahead of the registers and most inputs
take one delay cell. The clock gate copies already come about that much
before the last registers, so the lead adds little to the skew. In the
layout recovery record the macro pins are the earliest sinks at 1.053 ns
against 1.103 ns for the earliest gate (slow corner), and the skew is
0.430 ns. The lead also helps the SRAM read paths, which set the worst
setup slack, and costs the write paths into the SRAMs, which have
nanoseconds to spare.

Timing after the tree
---------------------

Once the tree is built, the constraints are read again with
``::clock_tree_built`` set, so the port budgets count from the mean clock
arrival of the built tree. Setup and hold are then repaired with the slow
and the fast corner loaded. Hold is repaired to a margin of 0.1 ns, which
the SRAM inputs need because their hold is 0.85 ns at the slow corner and
0.34 ns at the fast one. Hold repair takes the kit's delay cells
(sg13g2_dlygate4sd1_1 to sd3_1) alone, which gave the fewest cells at the
same margin. Repairs that buffer nets against crosstalk are turned off,
because no limit asks for them. Setup repair works only on the nets of
paths under its margin, and the planned trees of the scan enable, the
resets and the gate enables are dont_touch.

The flow constraints keep the hold and removal checks from ``rst_core_n``
and ``presetn`` that shift mode times, where ``test_mode`` takes both
resets straight to the flops, and let both ports arrive 50 ps early. The
functional mode has no such check, since the resets pass synchronizers
there.

============ ============ =========== ============ =========== ============
Database     Setup, slow  Hold, slow  Setup, fast  Hold, fast  Hold buffers
============ ============ =========== ============ =========== ============
``4_cts``    0.656        0.234       3.038        0.100       1,385
``5_groute`` 0.862        0.241       3.187        0.100       75
``5_route``  0.823        0.125       3.226        0.023       none
``6_final``  0.821        0.207       3.226        0.078       62 (eco)
============ ============ =========== ============ =========== ============

Slacks are the worst in ns, placed estimates for ``4_cts``, global route
estimates for ``5_groute`` and extracted wires after that. No endpoint
misses at any stage. The eco stage repairs hold below 0.05 ns as well as any
negative slack, because the extraction of the sign-off run reads hold a
little worse than the router's.
