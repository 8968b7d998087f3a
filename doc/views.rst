Hand-off views
==============

Windhover-BHA is handed to chip integration as a hard block with the views
below. You build them from the routed layout with ``make views``, which
writes every view into ``build/views`` and stops if any of them is missing
or empty, or if a model's clock tree paths disagree with the block. The
layout stages up to the GDS are rebuilt first if their inputs have changed.

======================================== ==========================================
File                                     Content
======================================== ==========================================
``windhover_bha.gds``                    layout with the cells and the ten SRAMs
                                         merged, a copy of ``build/layout/6_final.gds``
``windhover_bha.lef``                    abstract with the signal pins, the VDD and
                                         VSS taps and the obstructions
``windhover_bha.v``                      final Verilog netlist with the scan chains
                                         stitched, without filler cells
``windhover_bha_<corner>.lib``           timing model of the func mode at one corner
``windhover_bha_<corner>.spef``          parasitics of the final wires at one corner
``func_115.sdc``, ``func_130.sdc``,      the functional constraints of each speed
``shift.sdc``                            grade and those of scan shift, which
                                         read without any other file (see
                                         Constraints)
``windhover_bha_spares.csv``             spare-cell map for a metal ECO, one line a
                                         cell: cluster, instance, cell, kind, x and
                                         y of its origin (µm) and orientation, with
                                         the revision ties and their alternates
                                         (``scripts/spare_map.py`` on the final DEF)
======================================== ==========================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The SRAMs
have no view at -40 °C, so the fast corner uses their fast_1p32V_m55C view.

Abstract
--------

The abstract is written from the final database with every layer that
carries a shape closed over the whole block. Metal1 to TopMetal2 are
therefore obstructed from edge to edge, so you cannot route over the block.
The signal pins lie on Metal3 (west edge) and Metal2 (north edge), and the
supply pins are the five VDD and five VSS taps on TopMetal2 along the
horizontal center line.

The writer closes the pin layers over the pins as well, and none of its
options leaves them open. The views rule therefore cuts the obstruction of
each pin layer back around every pin shape by the layer's widest spacing
in the kit's technology LEF (the largest ``SPACING`` or ``SPACINGTABLE``
entry). An obstruction stands for metal of any width and run length, so
the window must satisfy the wide-metal row of the spacing table. The
windows have used these spacings since commit a764a97:

========== =============== ================================================
Layer      Spacing         Pins
========== =============== ================================================
Metal2     0.6 µm          109 signal pins on the north edge
Metal3     0.6 µm          84 signal pins on the west edge
TopMetal2  5 µm            5 VDD and 5 VSS taps
========== =============== ================================================

Each pin then lies in a window of its own, which is open to the block edge
for the signal pins. The obstruction stays everywhere else, including the
gaps between the taps, so your grid must join each tap on its own shape.
``make views`` stops if a pin shape of the abstract still overlaps an
obstruction on its layer, and ``make views-readback`` reads the abstract
into the router and lists its pins and obstructions by layer.

Note that the block has no TopMetal2 metal besides the taps. The
obstruction between the windows still keeps your TopMetal2 wires off the
block.

Constraints
-----------

The block's own constraints take the clock reference of each port budget
from a procedure of the sign-off command, which picks the register whose
clock arrival lies nearest the mean on the layout at hand. Chip
integration does not have that procedure, so ``make views`` writes the
hand-off SDC files with its answer in place (``flow/handoff_sdc.tcl``). It
loads the final layout with all three corners and their SPEF files, reads
the mode's constraints as the sign-off does, and writes every
``set_input_delay`` and ``set_output_delay`` with a plain ``-clock`` and
``-reference_pin``. The line that sources the procedure is dropped, and
everything else stays as written. Because the procedure also propagates
the clocks once the tree is built, each file ends with
``set_propagated_clock [all_clocks]``. ``func_115.sdc`` and
``func_130.sdc`` set ``CLK_CORE_PERIOD`` to 8.695 ns and 7.692 ns ahead of
the constraints.

``make views`` then reads each file back with the kit's slow Liberty, the
LEF files and the final netlist alone (``scripts/check_handoff_sdc.tcl``).
It stops if the file sources another file, if an object query matches
nothing, or if, in the constraints as the timer writes them back, the
clocks are ideal, a port other than the clocks has no budget, or a budget
has no reference pin.
``make handoff-sdc-check HANDOFF_SDCS=FILE`` runs the same check on any
file.

``make handoff-sdc-compare`` times the paths from and to each group of
ports at every corner, once with each hand-off SDC on the hand-off netlist
and SPEF, and once with the block's own constraints on the final DEF, one
corner a session as at sign-off. On the release 2.3 layout the worst
slacks agree within 0.003 ns (runs/36_clean_signoff.rst). The small
difference comes from the reference register, which the sign-off picks
for the one corner that it has loaded.

Parasitics
----------

The final wires are extracted once with the platform's nominal rules for
the kit, which hold one set of values. Each corner's SPEF holds the same
values with a capacitance unit of 1.12 pF at slow, 1 pF at typical and
0.88 pF at fast, the same spread that the sign-off applies. Resistance stays
nominal at every corner. Check that your reader honours the ``*C_UNIT``
line, because a reader that ignores it gets nominal capacitance at every
corner.

Timing models
-------------

Each model is written in a session of its own with only that corner's
Liberty and SPEF loaded. With several corners in one session, the fast model
would get the slow corner's clock-to-output delays and hide hold misses at
the top. The models are written from a copy of ``func.sdc`` without the
``set_driving_cell`` lines, because the driving cell would otherwise be
counted into every arc from an input. Everything else in the functional
constraints is kept, including the 5% early and late derates, so you should
not derate the block's arcs again at the top. ``test_mode`` and
``test_scan_en`` are held at 0, so the models have no scan-shift timing.
Use the netlist, the SPEF and ``shift.sdc`` for flat timing in shift mode.

The clock tree paths of each model (``max_clock_tree_path`` and
``min_clock_tree_path`` on ``clk_core`` and ``pclk``) are written without
the derates. They give the latest and earliest arrival at a register from
the clock pin, as a table over the slew at the pin, and registers there
are the flip-flops and macro clock pins but not the clock gates. ``make
views`` times the block again at each corner, with that corner's Liberty
and SPEF alone and the model's constraints without their derates, and
stops if either ``clk_core`` path at zero slew differs from the block's
latest or earliest register by more than 2 ps. It lists the arrivals with
the derates and with the functional constraints' input driver beside them.
On the final layout of release 2.0 (runs/25_clean_signoff.rst) it gave:

==================================== ======== ======== ========
clk_core latest register (ns)        slow     typ      fast
==================================== ======== ======== ========
model, ``max_clock_tree_path``       1.320    0.827    0.552
block from the pin, no derates       1.320    0.827    0.552
block from the pin, 5% derates       1.386    0.868    0.580
block behind sg13g2_buf_4, derates   1.577    0.977    0.638
==================================== ======== ======== ========

One set of models serves both speed grades: the arcs do not depend on the
clock period, and the models are written with the flow's period of
7.692 ns. The grade's SDC carries its period.

The run record Model clock insertion gives the same split for release
1.0.

The last row is what the clock check measures, apart from the check's
own extraction and its session with all three corners loaded. The Integration notes (section Clocks) say which figure to
balance against.

The timer warns that exceptions given with ``-to`` are left out of the
models. In ``func.sdc`` those are the bounds and hold exceptions between
``clk_core`` and ``pclk``, which lie inside the block, so the model can only
be tighter than the block.

Results
-------

These figures come from ``make views`` on the final layout of release 2.0,
built from commit 6a0bba8 (runs/25_clean_signoff.rst), die 1,936.80 ×
1,496.88 µm. The slack is that of the block in the session that wrote the
model, at the flow's period of 7.692 ns and with the flow's extraction. The insertion delays are
the model's ``max_clock_tree_path`` at zero slew on the clock pin, without
derates. The clock-to-output delay of release 1.0 (1.805 ns at slow to
``evt_data[0]``) was read back by linking the model as a block and was not
read again.

=============================== ======== ======== ========
Figure                          slow     typ      fast
=============================== ======== ======== ========
Worst setup slack               0.164 ns 2.542 ns 2.753 ns
Worst hold slack                0.244 ns 0.143 ns 0.080 ns
clk_core insertion delay        1.320 ns 0.827 ns 0.552 ns
pclk insertion delay            0.755 ns 0.474 ns 0.325 ns
=============================== ======== ======== ========

=============================== ===========================
View                            Size (bytes)
=============================== ===========================
GDS                             73,204,822
LEF                             86,104
Netlist                         10,296,396
SPEF, slow and fast             71,512,889
SPEF, typ                       71,512,886
Liberty, slow / typ / fast      548,258 / 562,435 / 565,141
SDC, func_115 / func_130 /      5,494 / 5,494 / 2,942
shift
=============================== ===========================

In release 1.1 the abstract read back into the router with 195 pins (84 on Metal3, 109 on
Metal2 and the ten TopMetal2 taps), and no pin shape overlaps an
obstruction. Every window leaves exactly its layer's spacing (0.6 µm or
5 µm) between a pin and the obstruction. This was measured once
from the parsed abstract and is not part of ``make views``. The run record
Abstract pins clear of the obstructions gives the readback by layer.

For release 1.0 the netlist, the slow SPEF and the model session's
constraints (the functional ones without the driving cells) were also read
into OpenSTA together, every driver was annotated, and the worst slack
matched the model session's. That cross-check was not repeated for release
1.1. The GDS has
the single top cell ``windhover_bha``, and its bounding box is the outline
of the abstract.

Each model session warned again that exceptions given with ``-to`` are
left out, so the Liberty models still lack the crossing bounds between
``clk_core`` and ``pclk`` (see Timing models). This point is open.
