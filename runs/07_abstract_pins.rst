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
shape by a spacing of its layer in the kit's technology LEF and cuts the
grown shapes out of the obstructions of that layer. It rebuilds each cut
obstruction from horizontal bands and leaves the other layers as written.
The first version took the smallest spacing (``SPACING`` and the smallest
``SPACINGTABLE`` entry). Since commit a764a97 it takes the widest, as
described under Widest spacing below.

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

After the first cut, at the smallest spacing, ``make views`` printed::

    abstract cut: Metal2 spacing 0.21 um, 109 pin shapes, 1 obstruction rectangles cut into 111
    abstract cut: Metal3 spacing 0.21 um, 84 pin shapes, 1 obstruction rectangles cut into 169
    abstract cut: TopMetal2 spacing 2 um, 10 pin shapes, 1 obstruction rectangles cut into 13
    abstract check: PASS, no pin shape overlaps an obstruction

Widest spacing
--------------

An obstruction stands for metal of any width and run length, so a window
must hold the wide-metal row of its layer's spacing table and not the
smallest entry. The 10 µm taps also run 150 µm or more along the TopMetal2
obstruction, which is the case of the 5 µm row. Commit a764a97 therefore
grows every pin by the largest ``SPACING`` or ``SPACINGTABLE`` entry of its
layer:

========== ======================================== ========== ==========
Layer      Spacing table row                        Before     After
========== ======================================== ========== ==========
Metal2     width 10 µm, parallel run 10 µm          0.21 µm    0.6 µm
Metal3     width 10 µm, parallel run 10 µm          0.21 µm    0.6 µm
TopMetal2  width 5 µm, parallel run 50 µm           2 µm       5 µm
========== ======================================== ========== ==========

``make views`` then ran on the final layout of commit d5ff682, restricted
to three cores, and printed::

    abstract cut: Metal2 spacing 0.60 um, 109 pin shapes, 1 obstruction rectangles cut into 111
    abstract cut: Metal3 spacing 0.60 um, 84 pin shapes, 1 obstruction rectangles cut into 169
    abstract cut: TopMetal2 spacing 5.0 um, 10 pin shapes, 1 obstruction rectangles cut into 13
    abstract check: windhover_bha 1956.48 x 1512 um, 195 pins
    abstract check: PASS, no pin shape overlaps an obstruction

The abstract grew from 73,932 bytes as written to 84,915 bytes after the
cut. The run with the smallest spacing had given 74,329 and 85,692 bytes on
an earlier layout.

Readback
--------

``make views-readback`` read the kit's technology LEF and the cut abstract
into the router. The macro has 195 pins, the signal pins on Metal2 and
Metal3 and the VDD and VSS pins on TopMetal2 alone:

=========== =========== =========== ===================== =====================
Layer       Pin shapes  Rectangles  Area at 0.21 / 2 µm   Area at 0.6 / 5 µm
                                    (µm²)                 (µm²)
=========== =========== =========== ===================== =====================
Metal1      0           1           2,958,197.76          2,958,197.76
Metal2      109         111         2,958,134.9106        2,957,996.328
Metal3      84          169         2,958,149.3256        2,958,042.528
Metal4      0           1           2,958,197.76          2,958,197.76
Metal5      0           1           2,958,197.76          2,958,197.76
TopMetal1   0           1           2,958,197.76          2,958,197.76
TopMetal2   10          13          2,936,084.06          2,925,406.76
=========== =========== =========== ===================== =====================

Before the cut every obstruction had the die area of 2,958,197.76 µm². The
areas at the widest spacing are the die less the grown pins, clipped to
the die: 109 × 1.4 × 1.32 µm² on Metal2, 84 × 1.32 × 1.4 µm² on Metal3, and
(1,539.55 + 10 × 10) × 20 µm² over the ten taps on TopMetal2. The rectangle
counts did not change, because no two grown pins touch at either spacing.

The readback stops with ``FAIL, cannot read`` on a missing file and with
``FAIL, no obstruction`` on a copy of the abstract without its ``OBS``
section, as was seen once each.

The gap between every pin shape and the nearest obstruction of its layer
was measured once from the abstract as parsed by the check. It came out at
exactly 0.6 µm for all 109 Metal2 and 84 Metal3 shapes and 5 µm for all ten
taps, and at 0 for every pin of the uncut abstract. This measurement is not
part of ``make views``. The earlier abstract at the smallest spacing was
also read once by hand with KLayout's LEF reader, which found no overlap, a
gap of exactly the layer's spacing, and the die less the obstructions equal
to the grown pins on all three layers. That reading was not repeated for
the widest spacing.

Notes
-----

For the run at the widest spacing the synthesis and layout outputs were
those of the working build of commit d5ff682, whose final DEF equals that of
the clean sign-off run of commit 093c7e2 (runs/08_clean_signoff.rst). The input hash of every
stage matched this checkout, so ``make views`` started from the
final database without rerunning a layout stage. A ``make clock-check``
started in the same build folder at the same time raced on the hash
files' temporary copies and printed ``inputs ... changed`` with a failed
``mv`` for every stage. No hash file was rewritten and no stage reran, but
two make runs should not share a build folder.

For the run at the smallest spacing, the layout stages from the clock trees
to the final database had been rerun before the views, because their input
hashes held the absolute path of the router hook and that checkout lay in
another folder. That rerun reproduced ``6_final.odb`` byte for byte.

No chip-level router or grid generator was run against the abstract, so
pin access at the top is not shown. The check tests overlap only, and the
window gap is not measured by ``make views``.
