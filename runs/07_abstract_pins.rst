Abstract pins clear of the obstructions
=======================================

The abstract of Windhover-BHA was written with ``write_abstract_lef
-bloat_occupied_layers``, which closes every layer in use with one
rectangle over the whole block. On the three pin layers that rectangle also
covered the pins, so all 193 signal pins and the ten supply taps lay inside
an obstruction of their own layer. A chip-level router can then reach none
of them, and the taps are the block's only supply pins.

The writer's other options were tried on the final database in the router,
and the check below counted the overlaps. None of the options leaves the
pins open:

========================================== =================== ===============
Options                                    Obstruction shapes  Pin overlaps
========================================== =================== ===============
``-bloat_factor 1``                        831,111 (36 MB)     201
``-bloat_factor 10``                       8,271               389
``-edge_detail 5``                         87                  219
``-bloat_occupied_layers -edge_detail 5``  7                   203
``-bloat_occupied_layers`` (the flow's)    7                   203
========================================== =================== ===============

KLayout also found every layer of the ``-bloat_factor 10`` and
``-edge_detail 5`` abstracts open in part, with TopMetal2 obstructed only
around the taps (19,155.85 µm²), so a chip router could route over the
block. The ``-bloat_factor 1`` abstract was not measured in this way.

The views rule therefore keeps the whole-layer abstract as
``build/views/work/windhover_bha_closed.lef`` and runs
``scripts/cut_abstract_obstructions.py`` on it. The script grows every pin
shape by the minimum spacing of its layer in the kit's technology LEF
(``SPACING`` and the smallest ``SPACINGTABLE`` entry) and cuts the grown
shapes out of the obstructions of that layer. It rebuilds each cut
obstruction from horizontal bands and leaves the other layers as written.

Check
-----

``scripts/check_abstract_pins.py`` parses the abstract and prints every pin
shape that overlaps an obstruction on its layer. ``make views`` runs it on
``build/views/windhover_bha.lef`` after the size listing. It fails on a line
that it cannot parse, on a missing section (``UNITS``, ``MACRO``, ``SIZE``,
a ``PIN``, ``OBS`` or ``END LIBRARY``) and on a pin without a shape.

Before the cut, ``make views`` (commit a7fc46f, restricted to two cores)
stopped with 203 overlaps::

    abstract check: reading build/views/windhover_bha.lef
    abstract check: windhover_bha 1956.48 x 1512 um, 195 pins
    abstract check: pin VDD TopMetal2 (18.07 751 177.58 761) overlaps obstruction (0 0 1956.48 1512)
    abstract check: pin VSS TopMetal2 (1392.36 751 1542.36 761) overlaps obstruction (0 0 1956.48 1512)
    abstract check: pin evt_data[17] Metal3 (0 671.9 0.72 672.1) overlaps obstruction (0 0 1956.48 1512)
    abstract check: pin test_scan_out[7] Metal2 (118.46 1511.28 118.66 1512) overlaps obstruction (0 0 1956.48 1512)
    abstract check: FAIL, 203 overlaps of a pin shape with an obstruction
    make: *** [flow/layout.mk:175: views] Error 1

The check also failed, as it should, on four damaged copies of the cut
abstract:

======================================= ===================================================
Damage                                  Message
======================================= ===================================================
a tap written as ``POLYGON``            ``line 2457: cannot parse in port: POLYGON ...``
``OBS`` section removed                 ``missing OBS``
``DATABASE MICRONS`` line removed       ``line 12: coordinates before DATABASE MICRONS``
``END LIBRARY`` removed                 ``missing END LIBRARY``
======================================= ===================================================

After the cut, ``make views`` printed::

    abstract cut: Metal2 spacing 0.21 um, 109 pin shapes, 1 obstruction rectangles cut into 111
    abstract cut: Metal3 spacing 0.21 um, 84 pin shapes, 1 obstruction rectangles cut into 169
    abstract cut: TopMetal2 spacing 2 um, 10 pin shapes, 1 obstruction rectangles cut into 13
    abstract check: PASS, no pin shape overlaps an obstruction

Readback
--------

``make views-readback`` read the kit's technology LEF and the cut abstract
into the router and gave:

=============== =========== ==================== ==================== =====================
Layer           Pin shapes  Rectangles before    Rectangles after     Area after (µm²)
=============== =========== ==================== ==================== =====================
Metal1          0           1                    1                    2,958,197.76
Metal2          109         1                    111                  2,958,134.9106
Metal3          84          1                    169                  2,958,149.3256
Metal4          0           1                    1                    2,958,197.76
Metal5          0           1                    1                    2,958,197.76
TopMetal1       0           1                    1                    2,958,197.76
TopMetal2       10          1                    13                   2,936,084.06
=============== =========== ==================== ==================== =====================

The macro has 195 pins. The signal pins lie on Metal2 and Metal3, and the
VDD and VSS pins on TopMetal2 alone. Before the cut every obstruction had
the die area of 2,958,197.76 µm². The areas after it are the die less the
grown pins: 109 × 0.62 × 0.93 µm² on Metal2, 84 × 0.93 × 0.62 µm² on
Metal3, and (1,539.55 + 10 × 4) × 14 µm² over the ten taps on TopMetal2.

The readback stops with ``FAIL, cannot read`` on a missing file and with
``FAIL, no obstruction`` on a copy of the abstract without its ``OBS``
section, as was seen once each.

The cut abstract was also read once by hand with KLayout's LEF reader. Its
region operations found no overlap of a pin with an obstruction, a gap
between the two of exactly the layer's spacing, and the die less the
obstructions equal to the grown pins clipped to the die on all three
layers. The abstract grew from 74,329 to 85,692 bytes.

Notes
-----

The layout stages from the clock trees to the final database were rerun in
this build before the views, because their input hashes hold the absolute
path of the router hook and this checkout lies in another folder. The rerun
reproduced ``6_final.odb`` byte for byte, and the netlist, the SPEFs, the
timing models and the GDS of the views came out identical to those of the
earlier layout, with the same slacks (0.652, 3.414 and 3.794 ns setup at
slow, typ and fast).

No chip-level router or grid generator was run against the abstract, so
pin access at the top is not shown. The check tests overlap only. The
spacing of the windows was measured once with KLayout and is not part of
``make views``. The wide-metal row of the TopMetal2 spacing table (5 µm at
a width of 5 µm or more and a parallel run of 50 µm or more) is not
applied to the windows around the 10 µm taps.
