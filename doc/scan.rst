Scan
====

Windhover-BHA has full scan. Every flip-flop of the block is a scan flop
with an asynchronous reset and sits on one of eight chains. The scan flops
are put in during layout, so the RTL and the synthesized netlist hold plain
flops and tie the scan outputs low. Scan covers the logic only. The ten
SRAMs are tested by the memory BIST.

Shift mode
----------

To shift, hold ``test_mode`` and ``test_scan_en`` high, keep both resets
released and run both clocks at 25 MHz (40 ns) from the tester. The two
clocks need no fixed phase, because every chain lies in one clock domain.

================== ===== ==========================================================
Port               Dir   In shift mode
================== ===== ==========================================================
test_mode          in    1, both resets come straight from their ports
test_scan_en       in    1, every flop takes SCD and every clock gate passes
test_scan_in[7:0]  in    scan data into chains 0 to 7
test_scan_out[7:0] out   scan data out of chains 0 to 7
clk_core, pclk     in    40 ns each, a chain shifts on the rising edge of its clock
rst_core_n         in    1
presetn            in    1
================== ===== ==========================================================

A bit that is applied to ``test_scan_in[i]`` before a rising edge comes out
at ``test_scan_out[i]`` after as many edges as the chain has flops. In
functional operation ``test_scan_en`` must be low.

The chains of the current layout (the placement stage on the synthesized
netlist with 7,606 registers) are:

===== ======== ====== ===== ========
Chain Clock    Flops  Gated Wire (mm)
===== ======== ====== ===== ========
0     clk_core 1,073  353   16.5
1     clk_core 1,073  254   14.7
2     clk_core 1,073  408   16.9
3     clk_core 1,074  545   15.8
4     clk_core 1,073  622   16.9
5     clk_core 1,073  622   17.4
6     clk_core 1,074  457   19.3
7     pclk     93     0     1.6
===== ======== ====== ===== ========

A full load therefore takes 1,074 shift cycles, or 43 µs at 25 MHz. The
constraints assume that chains 0 to 6 belong to ``clk_core`` and chain 7 to
``pclk``, which holds as long as the ``pclk`` domain has fewer flops than
one eighth of the total.

Insertion
---------

Scan is put in by two scripts, one in the floorplan stage and one in the
placement stage. The open tools' own scan commands are not used, since on
this kit they are known to crash once the power grid exists and to end
chains on synchronizers.

Swap
~~~~

``flow/scan_swap.tcl`` runs after the floorplan and before the power grid.
It replaces each flop and clock gate by its scan twin and keeps the
instance name:

==================== ====================
Cell                 Scan twin
==================== ====================
sg13g2_dfrbpq_1      sg13g2_sdfrbpq_1
sg13g2_dfrbpq_2      sg13g2_sdfrbpq_2
sg13g2_dfrbp_1       sg13g2_sdfrbp_1
sg13g2_dfrbp_2       sg13g2_sdfrbp_2
sg13g2_lgcp_1        sg13g2_slgcp_1
==================== ====================

SCE is tied to ``test_scan_en``. SCD is tied to the flop's own Q, so a flop
holds its state in shift mode until the chains are stitched. A scan cell
that synthesis put in itself is taken over only if its SCE is tied off, and
the script stops on one that uses its scan mux for logic. Latches are left
as they are and counted in the log. On the current netlist all 7,606 flops
were swapped, which added 110,403 µm² of cell area (372,932 to
483,334 µm²). The eight clock gates were already sg13g2_slgcp_1 with SCE
on ``test_scan_en``.

Stitch
~~~~~~

``flow/scan_stitch.tcl`` runs after the first global placement, so that
the chains follow the cells' places. It builds the chains in these steps:

1. Each flop's clock is traced back through buffers, inverters and clock
   gates to its port. A flop that does not end on a rising edge of
   ``clk_core`` or ``pclk`` stops the script.
2. The chains are dealt out one at a time to the domain whose chains are
   then longest, which gives the shortest longest chain.
3. Each domain is cut into vertical stripes of equal flop count, one a
   chain. ``clk_core`` takes the first chains, west to east, and ``pclk``
   the rest.
4. Within a stripe the flops behind each clock gate are kept together and
   come first, and the free flops follow. Each group is ordered by nearest
   neighbour, the first from the stripe's north-west corner (near the scan
   pins) and the next from where the last one ended. Stretches that cross
   are then reversed (2-opt).
5. The chain starts at ``test_scan_in[i]`` and ends on the buffer that
   drives ``test_scan_out[i]``. The tie cell behind that buffer is removed.

The nearest-neighbour order gave 119 mm of chain wire on the current
layout, against 174 mm for a serpentine order, and cut the legalized HPWL
from 2,640 mm to 2,594 mm.

A clock gate (sg13g2_slgcp_1) launches on the same edge as its root, so
gated flops share chains with the free flops of their domain and need no
lockup latch. The tree builder balances gated branches against free ones
only coarsely, and a gated branch, which passes one more cell, tends to
see its edge later. With the
gated flops at the head of the chain, each step between the two kinds runs
from a late launch into an early capture, which is the safe direction for
hold.

A chain must never end on the first stage of a synchronizer, because the
crossing check then sees that stage drive a port. Synchronizer flops are
found by name (``*sync*`` and ``*core_reset*``, or the list in the
environment variable ``SCAN_SYNC_PATTERNS``), by a D pin fed from the other
domain and by a D pin that is tied off. Each synchronizer's stages are kept
together in their own order, so that its first stage feeds only its second,
and the last place of every chain goes to a flop that is no synchronizer.
The spare flip-flops of release 2.2 have their D pin on a tie, so they are
stitched as such stages too and never end a chain.

The script leaves ``test_scan_en`` as one net, and the design repair that
follows in the placement stage builds its buffer tree. In the current
layout the port drives one buffer, and all 7,614 SCE pins hang below it.

The chain report is written to ``build/layout/scan_chains.txt``, one line
a chain:

========= =================================================================
Column    Meaning
========= =================================================================
chain     index i of ``test_scan_in[i]`` and ``test_scan_out[i]``
domain    ``clk_core`` or ``pclk``
length    flops on the chain
gated     flops behind a clock gate
wire_um   sum of the Manhattan distances between neighbours, at placement
first     flop next to the scan input
last      flop next to the scan output
========= =================================================================

Shift simulation
----------------

The shift test (``make scan-shift``) runs the final netlist
(``build/layout/6_final.v``), so the clock gate copies, the clock trees, the
hold buffers and the routed repair are all on the chains it shifts. It uses
the kit's cell and SRAM models (``tests/scan/kit.f``) and no timing. To
shift the placed netlist instead, give the placed database as
``SCAN_NETLIST`` (tool notes, section Simulation). The bench ``tests/scan/scan_shift_tb.sv``
holds the shift mode, runs ``pclk`` a quarter period behind ``clk_core`` and
shifts a different 16-bit LFSR sequence into each chain for 4,096 cycles
(``+shift_cycles=N`` changes that). It prints one line a cycle with the
bits at the scan inputs and outputs.

``scripts/check_scan_shift.py LOG CHAINS`` then decides. For each chain it
compares the outputs with the inputs delayed by the length in the chain
report. A chain passes only if every output after the chain has filled is
0 or 1 and equals the input of that many cycles before, over at least 64
bits. A broken chain, a wrong length and an X or Z fail, and so does a log
that is missing, cut short or holds a bench line that cannot be read. For
a chain that fails, the checker also prints the length at which the data
does come out, if there is one. ``tests/scan/test_check_scan_shift.py``
feeds the checker made-up logs (good, wrong length, X, stuck, cut short,
missing) and needs no simulator.

Because ``pclk`` trails ``clk_core``, a chain that passes from a
``clk_core`` flop to a ``pclk`` flop comes out one bit short. A step the
other way shifts normally in this bench, so only the stitch rules keep it
out.

========================================== ================================
Run                                        Result
========================================== ================================
final netlist                              8 chains pass, 3,071 to 4,003
                                           bits compared each
placed netlist, earlier layout             8 chains pass, 3,022 to 4,003
                                           bits compared each
one SCD pin left open (chain 2)            fail, X at cycle 1,073
one ``pclk`` flop of chain 7 on clk_core   fail, 92 flops seen for 93
========================================== ================================

Sign-off entries
----------------

The sign-off configuration needs this entry for scan:

.. code-block:: toml

   [[inserted]]
   hold = { test_scan_en = 0 }
   ports = ["test_scan_in*", "test_scan_out*"]
   stage = "layout"
   reason = "scan flops are swapped after the floorplan and stitched after global placement"

In shift mode the case analysis selects SCD in every flop, so the
functional crossings carry no data there. What remains is the reset bypass,
which takes both resets straight to the flops:

.. code-block:: toml

   [[crossing]]
   scheme = "other"
   from = ["rst_core_n", "presetn"]
   modes = ["shift"]
   reason = "test_mode takes both resets straight from their ports, and the tester holds them released while shifting"

The reset entries of the functional mode then carry ``modes = ["func"]``.
Scan adds no latch, loop or constant output, so no ``[[allow]]`` entry is
needed for it.

Scan outputs in operation
-------------------------

Each ``test_scan_out[i]`` is the output of its chain ANDed with
``test_mode``. The port is 0 while ``test_mode`` is low, as the RTL drives
it, and shows the chain's last flop while ``test_mode`` is high, in shift
and in the capture cycle alike. Release 1.3 added the gates by an ECO on
the routed layout of release 1.2 (specification, section Release 1.3: scan
output gating ECO). From release 2.0 on, scan stitching puts them in
(``flow/scan_stitch.tcl``): an ``sg13g2_and2_1`` named
``scan_out_gate_<i>`` between the chain's last flop and its output buffer,
placed at the port, with its other input on ``scan_out_test_mode``, which
one ``sg13g2_buf_2`` (``scan_out_mode_buffer``) drives from ``test_mode``:
eight loads, within the fanout limit of 8.

The chain report and the chain lengths do not count the gate. The
floorplan and scan check (``scripts/check_floorplan.tcl``, ``make
layout-check``) follows a chain through such a gate only where its other
input is on the ``test_mode`` net or behind buffers from it, and requires
that every chain reaches its port through exactly one such gate.

The shift test (``tests/scan/scan_shift_tb.sv``, ``make scan-shift``)
shifts ones into every chain over its last cycles, stops both clocks,
and then lowers ``test_scan_en`` with ``test_mode`` still high. The ones
fill is the longest chain of the chain report and 64 more (1,124 cycles
with the spare flip-flops of release 2.2 in the chains), and the checker
fails if it is shorter than a chain or if any chain ends on a 0, since a
gate on the scan enable would then hide on that port. Each port
must show its chain's last bit with the clocks stopped and again after the
scan enable has fallen, and the checker requires both lines. The four-state
check of the netlist (``make xcheck-netlist``) judges ``test_scan_out``
too. ``make own-checks-fail`` runs each of these on a bad input:

========================================== ================================
Bad input                                  Must fail with
========================================== ================================
final netlist with the eight gates on      8 of 8 ports lose their last
``test_scan_en`` instead of ``test_mode``  bit when scan enable falls
placed DEF with gate 3 on the scan enable  chain 3 ends at nothing, 7 of 8
                                           chains end through a
                                           ``test_mode`` gate
final netlist with the gates bypassed      ``test_scan_out`` unknown after
                                           reset
========================================== ================================

The 130 MHz configuration, windhover_bha_130, compares ``test_scan_out``
with the RTL and holds ``test_mode`` low for that comparison, while the
base configuration keeps ``test_mode`` free, so that the test-mode side of
the reset bypass is compared, and lists ``test_scan_out`` as inserted. Both
judge the one netlist:

.. code-block:: toml

   [[inserted]]
   hold = { test_scan_en = 0, test_mode = 0 }
   ports = ["test_scan_in*"]
   stage = "layout"

``make equiv-130-fail`` removes the gate of chain 3 from a copy of the
final layout and requires the 130 MHz configuration's equiv and rtl checks
to fail on ``test_scan_out[3]``.
