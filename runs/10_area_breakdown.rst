Area breakdown of release 1.0
=============================

Release 1.1 is to recover area, so the synthesized area of release 1.0 is
measured here by unit and, inside the correlator, by sub-block. The RTL is
that of commit a18273e (release 1.0); the measurement starts from ffb4136, which
changes only documents after it. ``make synth`` ran into an empty build
folder on 8 threads and took 24 seconds. Its input hashes equal those of
the clean sign-off's build (runs/08_clean_signoff.rst), and it gave the same
counts per group and the same area (1,391,794.3 µm² with the macros). Then::

    make area-breakdown

ran ``scripts/area_breakdown.py`` (commit 3d75178) on that netlist, in 4
seconds. Every figure below comes from its output, which it writes to
``build/synth/area_breakdown.txt``. Areas are the slow-corner Liberty areas
of the kit, and every flip-flop is counted as synthesized, before the scan
swap.

Synthesized count
-----------------

The netlist holds 38,699 standard cells and the ten SRAM macros. Synthesis
counts every cell of the hierarchy for ``cells_by_unit.txt``, the macros
included, which gives the 38,709 of the README's table, of the
specification's freeze section and of the release notes. The sign-off
counts the standard cells alone (``synth_cells`` = 38,699 in
runs/signoff.csv). The ten cells are exactly the macros: eight in the
logger and two in the search unit, so the logger's 2,987 cells of the group
count are 2,979 standard cells and the search unit's 3,751 are 3,749. The
group counts of runs/01_synthesis_lanes.rst hold the macros in the same
way.

From this run on, the synthesized count of the project is **38,699
standard cells** (the sign-off's count, run 10_area_breakdown), with the
ten macros given apart. The placed counts already leave the macros out.

Units
-----

============== ==================== ======== ====== ===== ====== ============ ==========
Plan row       Synthesis group      Estimate Cells  Ratio Flops  Area µm²     Flop µm²
============== ==================== ======== ====== ===== ====== ============ ==========
correlator     correlator           14,500   22,919 1.58  3,538  368,684.9    174,088.1
period search  search (L = 16)      5,600    3,749  0.67  878    70,507.9     42,975.9
detector       detector             2,000    2,199  1.10  353    34,051.6     17,293.0
logger         logger               1,200    2,979  2.48  1,223  77,037.3     59,916.9
APB and BIST   apb_bist             3,500    1,123  0.32  342    23,688.9     16,736.0
control        ctrl_events          5,000    5,442  1.09  931    87,439.1     45,595.9
(none)         other                         288          5      2,006.7      244.9
total                               31,800   38,699 1.22  7,270  663,416.5    356,850.7
SRAM macros    (logger 8, search 2)          10                  728,377.8
with macros                                  38,709              1,391,794.3
============== ==================== ======== ====== ===== ====== ============ ==========

The flops column counts flip-flops and the eight clock gates. The plan's
control row is the group ctrl_events, u_ctrl (register map, sample
register and counter, interrupt) with 1,551 cells and u_events (event
arbiter and queue) with 3,891. The estimate of 5,600 for the search is for
32 lanes; the block has 16, and runs/01_synthesis_lanes.rst gives 5,529 at
32. The group other holds the top level and the two reset synchronizers:

================================================================ ======
Cells in the group other                                         Cells
================================================================ ======
flip-flops of u_core_reset and u_apb_reset                       5
the core reset's test_mode selection (one mux2 that drives       1
1,750 reset pins)
a tie-high and a tie-low cell                                    2
logic that synthesis placed on signals between units, 238 of     280
them inverters and buffers
================================================================ ======

Correlator
----------

The ten segments and the frequency estimator are instances of their own
and are counted by instance path. Every other cell of the correlator sits
at the level of whb_correlator. A flip-flop goes to the row of its RTL
register (by ``registers.tsv``), and a combinational cell goes to the row
of the registers and clock gates that its fan-out cone reaches, up to the
first register, macro or port. A cell whose cone reaches more than one row
is counted once, as shared.

=================================== ====== ===== ====== ========= =========
Sub-block                           Cells  Flops Logic  Area µm²  Flop µm²
=================================== ====== ===== ====== ========= =========
ten segments (1,342 each)           13,420 1,780 11,640 209,573.4 87,200.1
reference store (540 of 544 bits)   1,912  540   1,372  38,696.3  27,283.1
negative-part counts                1,073  105   968    14,280.5  5,143.8
squares and ten-way sum             2,547  170   2,377  31,284.5  8,328.1
peak and held working set           589    382   207    20,380.8  18,695.6
frequency estimator (u_freq)        1,878  331   1,547  31,071.9  16,186.3
fill count, valid bits, input delay 91     50    41     2,794.2   2,433.1
detection (det_data, last_metric)   310    94    216    6,422.0   4,604.9
timestamps and pending boundary     187    86    101    5,036.0   4,213.0
shared between rows                 912    0     912    9,145.4   0
correlator                          22,919 3,538 19,381 368,684.9 174,088.1
reference readback, under u_ctrl    377    0     377    4,056.3   0
=================================== ====== ===== ====== ========= =========

Each of the ten segments has 1,342 cells (178 flip-flops, 1,164 logic
cells) and 20,957.3 µm². Fill count and control, the rest of the plan's
list, are the last three rows before the shared one: 588 cells in all.

The 17-word readback has no cell in the correlator. Synthesis moved the
multiplexer across the unit border into u_ctrl, where it merges with the
register map's read data. The script finds it as the logic whose fan-in is
the reference words and the read address alone: 377 cells, counted in
ctrl_events by instance. Four bits of the store (word 16, bits 31 to 28)
read as zero and were removed as unused.

============================================================== ===== ========
Shared logic                                                   Cells Area µm²
============================================================== ===== ========
squares and ten-way sum, peak (the noncoherent sum feeds both  639   6,349.5
the metric register and the peak compare)
peak, u_freq, timestamps (the next timestamp)                  155   1,769.0
peak, u_freq, detection                                        105   952.5
peak, u_freq, detection, timestamps                            9     49.0
reference store, negative-part counts (one also fill count)    3     16.3
peak, u_freq                                                   1     9.1
============================================================== ===== ========

The segments alone take 93% of the correlator's estimate. The other
sub-blocks add 9,499 cells, most of them in the squares and the sum (3,186
with the shared sum), the reference store (1,912, where each of the 540
write-enabled flip-flops needs a hold multiplexer), the frequency estimator
(1,878) and the negative-part counts (1,073, a 54-bit ten-way select and
two 27-bit population counts).

Check of the script
-------------------

The script stops with exit code 1 on a netlist line that it cannot parse, a
cell missing from the Liberty files, a flip-flop missing from the register
record, a correlator register that fits no row and a correlator cell whose
cone reaches no register or port. It was run on two damaged copies of this
netlist, and both failed::

    area_breakdown: FAIL /tmp/bd_bad/bad_line.v:40087: cannot parse line "assign spare = 1'b0;"
    area_breakdown: FAIL correlator cell u_correlator._06419_ (sg13g2_nand2_1) reaches no register or port

The first copy had an ``assign`` line added; the second had the output of
one correlator cell moved to an unused net. On the real netlist its totals
agree with synthesis: 38,709 cells and 1,391,794.3 µm², the figures of
``results.txt``.

Placed additions
----------------

Layout adds about 10,300 cells to the synthesized logic. The figures are
copied from runs/08_clean_signoff.rst (the release 1.0 layout) and were not
rerun here.

================================================== ========
Origin                                             Cells
================================================== ========
synthesized logic still in place                   37,360
tie cells                                          851
port buffers                                       188
planned trees (scan enable, reset, gate enables)   1,187
design repair (slew, load, fanout)                 1,762
setup repair                                       2,503
clock-gate copies                                  1,062
clock tree buffers                                 1,192
hold buffers                                       1,574
antenna diodes                                     1
placed cells without fill                          47,680
================================================== ========

1,339 synthesized cells were removed or rebuilt by repair (38,699 less
37,360).

Recovery outside the correlator
-------------------------------

The logger and the event unit were read with the script's breakdown by
register (``make area-breakdown`` lists u_logger, u_ctrl and u_events).
Two causes stand out:

- The kit has no flip-flop with a load enable, so every register that
  holds its value between loads needs a hold multiplexer, about two logic
  cells a bit. The eight event queue entries (512 bits) took 2,255 logic
  cells, 4.4 a bit, because each entry can take any of the four sources
  through a priority chain. The logger had 188 such bits in its held dwell
  fields, DROP event data, signature and record read data.
- The logger's excess over its 1,200 cells lies mostly in the eight SRAM
  wrappers. Each registers every macro input, the BIST bus included, and
  the read data (122 flip-flops), and compares its read data with the BIST
  expectation (43 cells), so the wrappers hold 976 of the logger's 1,223
  flip-flops. The estimate did not count them.

Two changes keep every register and every port value and were made, each
in its own commit. The event queue entries are loaded on eight gated
clocks, one per entry, and the accepted sources' data are ORed, since at
most one source is written to an entry in a cycle (commit 415d474). The
logger's four groups of held registers get a clock gate each (commit
b058259). Both units were proved equal to their release 1.0 form register
by register, with clock gates taken as load enables::

    make equivalence-unit UNIT=whb_events
    make equivalence-unit UNIT=whb_logger

Both proofs passed (exit code 0) with every register paired, the logger's
eight macros compared at their pins. The check was seen to fail once: with
the entry write taken from the offered instead of the accepted sources, it
found the two forms unequal (exit code 1) at ``evt_data[13]``. The locked
testbench passed after each change, in 83 and 94 seconds. The lines are
those of the second run::

    signoff run signoff/windhover_bha.toml --only design,bench --out build/so_bench -j 4
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 94 s
    figures: bench_throughput_msps=115.01 bench_detect_latency_cycles=11

=========== =========== ============== ===============
Group       Release 1.0 Entries gated  Logger gated too
=========== =========== ============== ===============
correlator  22,919      22,988         22,990
search      3,749       3,745          3,674
detector    2,199       2,235          2,182
logger      2,979       3,016          2,549
apb_bist    1,123       1,107          1,115
ctrl_events 5,442       4,600          4,533
other       288         306            290
total       38,699      37,997         37,333
area µm²    663,416.5   658,638.8      653,411.9
=========== =========== ============== ===============

Counts are standard cells from ``make synth`` and ``make area-breakdown``
on each commit. Units whose RTL did not change move by up to 76 cells
between runs, because synthesis optimizes across the unit borders, so only
the changed units and the total are meaningful. In the run of each commit
the event unit fell from 3,891 to 3,076 cells and the logger from 3,016 to
2,549, and the block
from 38,699 to 37,333 standard cells (1,366 fewer, 10,005 µm²). The layout
copies each clock gate for every six of its flip-flops, which will add
about 120 placed cells back.

The synthesis estimate of the worst setup slack stayed in u_detector
(-1.036 ns before, -1.165 ns after, against +0.960 ns placed and routed in
the clean sign-off). With ideal clocks and no wires, the gate enables of
the event queue have 4.38 ns of slack and those of the logger 6.96 ns.

These candidates were found but not made, because registers would no
longer map one to one, which needs a cycle-by-cycle compare bench:

======================================== ========== ==================================
Candidate                                Flip-flops Why not made
======================================== ========== ==================================
one BIST address, data and control       about 370  registers merged, and each macro
register set for all ten wrappers                   input is registered beside its
                                                    macro for timing and hold
one write data register for the two      128        registers merged
macros of each record word
DROP event count from ``drops`` and      64         registers removed
start from ``held_start`` as the event
leaves
no delayed copies of the sample time in  80         registers removed
the detector (``square_time``,
``average_time``)
======================================== ========== ==================================

Gating the other load-enabled groups keeps registers one to one and would
pay in the same way: 277 bits in the detector, 278 in the search unit
(80 of them in its signature FIFO), 117 in u_apb and 97 in u_ctrl. Phase 2
below gates most of them.

Phase 2 of the recovery
-----------------------

The second step loads the held registers of the detector, the search unit,
the register map (u_ctrl) and the APB slave (u_apb) on gated clocks in the
same way, one commit for each unit (22f8137, 84290a6, ebb3bba, 833d7f6).
Only registers with exactly the same load enable share a gate, and each
register keeps its name. Every figure below comes from ``make synth`` into
the same build folder, once on the RTL of the main branch (539f5f2, which
holds phase 1) and once on 833d7f6, each followed by
``scripts/area_breakdown.py`` with ``--unit`` for the four units and
``--rows 300``.

============ ================================= ==== ===== ====== =====
Unit         Group                             Bits Gates Before After
============ ================================= ==== ===== ====== =====
u_detector   averages and dwell flag           45   1     288    286
u_detector   symbol count                      24   1     130    117
u_detector   fields kept with a symbol         80   1     267    103
u_detector   start of the open dwell           40   1     131    40
u_detector   fields of a closed dwell          88   1     380    219
u_search     signature FIFO entries            80   5     271    80
u_search     window read data                  16   1     73     53
u_search     pass set-up and steps             38   2     183    148
u_search     copy slot and count               19   1     123    98
u_search     qualifying lanes and winner       35   2     393    338
u_ctrl       decoded addresses and write data  58   1     164    60
u_ctrl       read data                         32   1     806    757
u_apb        read data (pclk)                  32   1     111    69
============ ================================= ==== ===== ====== =====

The cells of a group are those of its registers' rows. Logic whose cone
reaches registers of more than one row is counted apart, as before, so the
units fall further than their groups:

============== ================ ================
Instance       539f5f2          833d7f6
============== ================ ================
u_detector     2,182            1,698
u_search       3,674            3,383
u_ctrl         1,533            1,368
u_apb          418              376
============== ================ ================

The averages of the detector gained almost nothing (288 to 286 cells in
their rows, 228 to 210 in the logic that the two share), so their gate
pays for little more than its own copies. The other groups lost much of
their hold logic.

=========== =========== ===========
Group       539f5f2     833d7f6
=========== =========== ===========
correlator  22,990      22,917
search      3,674       3,383
detector    2,182       1,698
logger      2,549       2,572
apb_bist    1,115       1,081
ctrl_events 4,533       4,335
other       290         250
total       37,333      36,236
area µm²    653,411.9   643,990.3
=========== =========== ===========

The block fell by 1,097 standard cells and 9,421.6 µm². The runs after
each commit gave 36,818, 36,452, 36,742 and 36,236 standard cells. The
third rose although u_ctrl fell, because the correlator, whose RTL did not
change, moved from 22,899 to 23,103 cells, so only the first and the last
run are compared here. The 19 new gates drive 587 registers. The layout
will copy them about once for every six registers, which gives back some
100 placed cells.

The synthesis estimate of the worst setup slack stayed in u_detector at
``long_average``, the path from the squares through both averages and the
boundary compare::

    539f5f2   worst slack -1.165  tns -99.692   long_average[23]
    22f8137   worst slack -1.223  tns -40.256   long_average[23]
    84290a6   worst slack -1.100  tns -71.099   long_average[23]
    ebb3bba   worst slack -1.096  tns -50.215   long_average[23]
    833d7f6   worst slack -1.159  tns -70.152   long_average[22]

Proofs
~~~~~~

Each unit was compared with its form at a18273e by ``make
equivalence-unit``:

============ ============================================ ==== =========
Unit         Settings beyond the defaults                 Exit Registers
============ ============================================ ==== =========
whb_detector (none)                                       0    paired
whb_search   ``UNIT_TIES= UNIT_CONSTANTS=test_scan_en=0`` 0    free
             ``UNIT_REGISTERS=free``
whb_ctrl     ``UNIT_TIES= UNIT_CONSTANTS=test_scan_en=0`` 0    free
             ``UNIT_REGISTERS=free``
whb_apb      ``UNIT_CLOCKS="pclk clk"``                   0    paired
============ ============================================ ==== =========

The search unit and the register map could not be proved register by
register. The paired job ends with exit code 2 for both even on their
unchanged RTL (``result_period[0]`` and ``min_pairs[4]`` differ, with
registers that no name pairs), because synthesis rests some logic on
states that the units never reach. They were proved from 8 cycles of reset
with free registers instead, as the block's own check does, which compares
ports and macro pins but not each register. That mode was seen to fail
once: with the qualify gate of the search opened at ``wait_count`` 1
instead of 0, it found the two forms unequal (exit code 1) at ``busy``.

A first form of the detector also opened the gates of the averages and the
count while ``rst_n`` was low, as the register bank of u_ctrl does. The
paired job refused it (exit code 1 at ``bnd_valid``, a race of the clock
with the end of the reset), so those gates now stay open while ENABLE is
low instead, which u_ctrl holds low in reset. The gates of the pass, copy
and winner registers of the search stay closed in reset, because every one
of those registers is written before the search reads it.

The locked testbench and the four-state reset check passed after each of
the four commits. The lines are those of the last run::

    signoff run signoff/windhover_bha.toml --only design,bench --out build/so_bench -j 4
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 74 s
    figures: bench_throughput_msps=115.01 bench_detect_latency_cycles=11

    make xcheck
    run_cases: ok  reset                        expect pass                        0.4 s
    run_cases: ok  unknown_write_data           expect fail:unknown_output_apb_prdata    0.4 s

The sign-off's register pairing did not run. On the fresh synthesis of
833d7f6 it stops before it starts, since it compares the final layout::

    signoff run signoff/windhover_bha.toml --only rtl --out build/so_rtl -j 4
    ERROR rtl          0 of 1 items passed, 0 s
            error run: files.def: there is no file build/layout/6_final.def

Left as they are
~~~~~~~~~~~~~~~~

================================== ==== ==============================================
Registers                          Bits Why not gated
================================== ==== ==============================================
u_apb held address, write data,    80   data of the qualified crossings, whose bound
direction, read data and error          ignores the clock latency that a gate adds
u_ctrl threshold, search and BIST  68   on the bank gate already, and a gate of their
configuration                           own must open in reset, which the paired
                                        proof refuses and their read-back needs
u_search result period, found,     12   read back after reset, so the gate would have
done                                    to open in reset
u_search write slot, entries,      78   several enables, none shared by more than 10
valid entries, first lag, start         bits
slot, copy index, FIFO pointers,
state and flags
u_ctrl error flag, access state    12   single bits or small state machines
and requests, u_apb state and
handshake
u_ctrl sample time                 40   a counter whose increment is the enable, so
                                        there is no hold multiplexer to remove
================================== ==== ==============================================

No layout, clock tree, timing sign-off, crossing check or scan check ran on
the phase 2 RTL. The gate enables were not timed on their own. The search
registers behind gates that stay closed in reset keep their power-up value
in a two-state simulator that sees no falling edge of the reset, until
their first load. No output shows it, and the four-state reset check sees
the falling edge.

Not checked
-----------

On the changed RTL the four-state reset check (``make xcheck``) behaved as
expected in both of its cases. No layout, timing sign-off or scan check
ran on it. The new
clock gates are stitched and copied by the existing flow steps, but this
was not tried, and the layout figures above are those of release 1.0. The
attribution is structural. A cell counts where synthesis put it, so
logic moved across a unit border (the readback above) counts in the unit
that received it, and the rows of the correlator level depend on the
optimizer's sharing. The areas are synthesized areas before the scan swap,
which the specification's floorplan section puts at 105,410 µm² more, and
before the layout's additions. The synthesis estimate of the worst setup
slack (-1.036 ns at u_detector long_average) is the same as in the clean
build and was not looked at here.
