Hand-off views
==============

Windhover-BHA is handed to chip integration as a hard block with the views
below. You build them from the routed layout with ``make views``, which
writes every view into ``build/views`` and stops if any of them is missing
or empty. The layout stages up to the GDS are rebuilt first if their inputs
have changed.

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
``func.sdc``, ``shift.sdc``              the constraints of both modes, unchanged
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
each pin layer back around every pin shape by the layer's minimum spacing
in the kit's technology LEF:

========== =============== ================================================
Layer      Spacing         Pins
========== =============== ================================================
Metal2     0.21 µm         109 signal pins on the north edge
Metal3     0.21 µm         84 signal pins on the west edge
TopMetal2  2 µm            5 VDD and 5 VSS taps
========== =============== ================================================

Each pin then lies in a window of its own, which is open to the block edge
for the signal pins. The obstruction stays everywhere else, including the
gaps between the taps, so your grid must join each tap on its own shape.
``make views`` stops if a pin shape of the abstract still overlaps an
obstruction on its layer, and ``make views-readback`` reads the abstract
into the router and lists its pins and obstructions by layer.

Note that the TopMetal2 spacing table asks for 5 µm next to shapes 5 µm or
wider over a parallel run of 50 µm or more, and the taps are 10 µm wide. A
router that applies this rule between a wide strap on a tap and the
obstruction will find the 2 µm window too narrow. The block has no
TopMetal2 metal besides the taps, so such a report does not come from real
metal.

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

The timer warns that exceptions given with ``-to`` are left out of the
models. In ``func.sdc`` those are the bounds and hold exceptions between
``clk_core`` and ``pclk``, which lie inside the block, so the model can only
be tighter than the block.

Results
-------

These figures come from one run of ``make views`` on the routed layout in
``build/layout/6_final.odb`` (die 1,956.48 × 1,512.00 µm). The slack is that
of the block in the session that wrote the model. The clock-to-output delay
and the setup arc were read back by linking the model as a block in a
one-instance netlist with propagated clocks, an unloaded output and no
input slew. The insertion delay is the model's ``max_clock_tree_path`` at
zero slew on ``clk_core``.

=============================== ======== ======== ========
Figure                          slow     typ      fast
=============================== ======== ======== ========
Worst setup slack               0.652 ns 3.414 ns 3.794 ns
Worst hold slack                0.243 ns 0.146 ns 0.086 ns
clk_core to evt_data[0], rise   1.770 ns 1.098 ns 0.719 ns
clk_core insertion delay        1.299 ns 0.810 ns 0.537 ns
=============================== ======== ======== ========

=============================== ==============
View                            Size (bytes)
=============================== ==============
GDS                             75,646,384
LEF                             85,692
Netlist                         9,972,248
SPEF, slow and fast             75,973,307
SPEF, typ                       75,973,304
Liberty, slow / typ / fast      568,225 / 572,705 / 580,066
=============================== ==============

The LEF size is that of the abstract with the cut obstructions. It comes
from a later run of ``make views`` on the same database, in which every
other view came out byte for byte as before. That run and its readback are
described in the run record Abstract pins clear of the obstructions. The
abstract read back into the router with 195 pins (84 on Metal3, 109 on
Metal2, and the ten TopMetal2 taps), and no pin shape overlaps an
obstruction. In the earlier run, the netlist, the slow SPEF and the
functional constraints were read into OpenSTA together. Every driver was annotated, and the worst slack
matched the model session's (0.652 ns setup, 0.243 ns hold). The GDS has the
single top cell ``windhover_bha`` with the same outline as the abstract.
