Scan
====

Windhover-BHA has full scan. Every flip-flop of the block is a scan flop
with an asynchronous reset, and every flop sits on one of eight chains.
The scan flops are put in during layout, so the RTL and the synthesized
netlist hold plain flops and the scan outputs are tied low there. Scan
covers the logic only: the ten SRAMs are tested by the memory BIST.

Shift mode
----------

To shift, hold ``test_mode`` and ``test_scan_en`` high, keep both resets
released and run both clocks at 25 MHz (40 ns) from the tester. The two
clocks need no fixed phase, because every chain lies in one clock domain.

================== ===== ==========================================================
Port               Dir   In shift mode
================== ===== ==========================================================
test_mode          in    1, so that both resets come straight from their ports
test_scan_en       in    1, every flop takes SCD and every clock gate passes
test_scan_in[7:0]  in    scan data into chain 0 to 7
test_scan_out[7:0] out   scan data out of chain 0 to 7
clk_core, pclk     in    40 ns each, chains shift on the rising edge of their clock
rst_core_n         in    1
presetn            in    1
================== ===== ==========================================================

A bit that is applied to ``test_scan_in[i]`` before a rising edge comes out
at ``test_scan_out[i]`` after as many edges as the chain has flops. The
chain report gives each chain's clock and length.

In functional operation ``test_scan_en`` must be low. It is a static
signal, and the shift paths are timed only in the shift mode.

Insertion
---------

Scan is put in by two scripts, one in the floorplan stage and one in the
placement stage. Neither is a tool's own scan command, because those
failed on this kit (scan replacement crashed once the power grid existed,
and chain planning ended chains on synchronizers).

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

SCE is tied to ``test_scan_en``. SCD is tied to the flop's own Q, so the
block holds its state in shift mode until the chains are stitched. A scan
cell that synthesis put in itself is taken over only if its SCE is tied
off, and the script stops on one that uses its scan mux for logic. Latches
are left as they are and counted in the log.

Stitch
~~~~~~

``flow/scan_stitch.tcl`` runs after the first global placement, so that
the chains follow the cells' places. It builds the chains as follows:

1. Each flop's clock is traced back through buffers, inverters and clock
   gates to its port. A flop that does not end on a rising edge of
   ``clk_core`` or ``pclk`` stops the script.
2. The chains are dealt out one at a time to the domain whose chains are
   then longest, which gives the shortest longest chain. The lengths within
   a domain differ by a synchronizer's flops at most.
3. Each domain is cut into vertical stripes of equal flop count, one a
   chain. ``clk_core`` takes the first chains, west to east, and ``pclk``
   the rest.
4. Within a stripe the flops behind each clock gate are kept together and
   come first, and the free flops follow. Each group is ordered down the
   west half of its area in bands and back up the east half, so that both
   ends of the chain lie near the north edge, where the scan pins are.
5. The chain starts at ``test_scan_in[i]`` and ends on the buffer that
   drives ``test_scan_out[i]``. The tie cell behind that buffer is removed.

A clock gate (sg13g2_slgcp_1) launches on the same edge as its root, so
gated flops share chains with the free flops of their domain and need no
lockup latch. The tree builder balances gated branches against free ones
only coarsely, and the gated flops usually see their edge later. Placing
them at the head of the chain means the only step between the two kinds
runs from a late launch into an early capture, which is the safe direction
for hold.

A chain must never end on the first stage of a synchronizer, because the
crossing check then sees that stage drive a port. Synchronizer flops are
found by name (``*sync*`` and ``*core_reset*``, or the list in the
environment variable ``SCAN_SYNC_PATTERNS``), by a D pin fed from the other
domain, and by a D pin that is tied off. Each synchronizer's stages are
kept together in their own order, so that its first stage feeds only its
second, and the last place of every chain goes to a flop that is no
synchronizer.

The script leaves ``test_scan_en`` as one net. The design repair that
follows in the placement stage builds its buffer tree (on a test block of
4,010 loads it left one pin on the port net).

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

The shift test runs the stitched netlist, written from the placed database
by ``tests/scan/write_netlist.tcl``, with the kit's cell and SRAM models
(``tests/scan/kit.f``) and without timing. The bench
``tests/scan/scan_shift_tb.sv`` holds the shift mode, runs ``pclk`` a
quarter period behind ``clk_core`` and shifts a different 16-bit LFSR
sequence into each chain for 4,096 cycles (``+shift_cycles=N`` changes
that). It prints one line a cycle with the bits at the scan inputs and
outputs.

``scripts/check_scan_shift.py LOG CHAINS`` then decides. For each chain it
compares the outputs with the inputs delayed by the length in the chain
report. A chain passes only if every output after the chain has filled is
0 or 1 and equals the input of that many cycles before, over at least 64
bits. A broken chain, a wrong length and an X or Z all fail, and so does a
log that is missing, cut short or holds a bench line that cannot be read.
For a chain that fails, the checker also looks for the length at which the
data does come out and prints it.

Because ``pclk`` trails ``clk_core``, a chain that passes from a
``clk_core`` flop to a ``pclk`` flop comes out one bit short. A step the
other way shifts normally in this bench, and only the stitch rules keep it
out.

Sign-off entries
----------------

The sign-off configuration needs these entries for scan:

.. code-block:: toml

   [[inserted]]
   hold = { test_scan_en = 0 }
   ports = ["test_scan_in*", "test_scan_out*"]
   stage = "layout"
   reason = "scan flops are swapped after the floorplan and stitched after global placement"

   [[crossing]]
   scheme = "other"
   from = ["rst_core_n", "presetn"]
   modes = ["shift"]
   reason = "test_mode takes both resets straight from their ports, and the tester holds them released while shifting"

The reset entries of the functional mode must then carry
``modes = ["func"]``. No ``[[allow]]`` entry is needed, since scan adds no
latch, loop or constant output.
