Area breakdown of release 1.0
=============================

Release 1.1 is to recover area, so the synthesized area of release 1.0 is
measured here by unit and, inside the correlator, by sub-block. The RTL is
that of commit a18273e (tag ``v1.0``); the branch starts from ffb4136, which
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

Not checked
-----------

The attribution is structural. A cell counts where synthesis put it, so
logic moved across a unit border (the readback above) counts in the unit
that received it, and the rows of the correlator level depend on the
optimizer's sharing. The areas are synthesized areas before the scan swap,
which the specification's floorplan section puts at 105,410 µm² more, and
before the layout's additions. The synthesis estimate of the worst setup
slack (-1.036 ns at u_detector long_average) is the same as in the clean
build and was not looked at here.
