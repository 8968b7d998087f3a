Model clock insertion
=====================

The slow timing model of release 1.0 gives clk_core an insertion delay of
1.293 ns, while ``make clock-check`` measures 1.410 ns on the same routed
block at the same corner. Both figures are right for what they measure,
and the views are written as intended. The model's ``max_clock_tree_path``
is the latest register arrival counted from the ``clk_core`` pin without
derates. The clock check counts from the clock source through the
sg13g2_buf_4 that ``func.sdc`` puts in front of every input, adds the 5%
late derate and extracts the wires itself at nominal capacitance.

The sign-off's clocks check does not report 1.410 ns. Its
``clock_latency_ns`` of 1.291 ns at slow is the mean clk_core arrival at
the registers, the reference of the port budgets (``mean 1.291`` in its
``port_skew`` items).

Everything below was run on a copy of the final layout and views of the
clean sign-off run (Clean sign-off), whose hashes matched this checkout,
so no layout stage ran again.

Cause
-----

The block was timed again in the router with the slow Liberty and the
views' slow SPEF alone, and the latest and earliest rising clk_core arrival
was read at every clock pin. The model's figures are met exactly when the
derates are taken out and the pin has no driver:

=================================== ======== ======== ========= ======== =========
Slow corner (ns)                    latest   mean     earliest  latest   earliest
                                    register register register  macro    clock gate
=================================== ======== ======== ========= ======== =========
model, clock tree paths, zero slew  1.293             1.057
pin, no derates                     1.293    1.207    1.057     1.226    0.864
pin, 5% derates                     1.358    1.268    1.004     1.288    0.907
sg13g2_buf_4 driver, 5% derates     1.419    1.329    1.055     1.349    0.968
clock check                         1.410                                0.974
=================================== ======== ======== ========= ======== =========

Registers are the 7,169 flip-flops and the 20 macro clock pins. The
earliest register is an early (min) arrival, and the other columns are
late arrivals. The latest register is a delay-line flip-flop of the
correlator, the earliest a macro clock pin of the logger, and the 1,070
clock gates come before both. So the gap of 0.117 ns is:

============================================ ========
Step at the slow corner                      ns
============================================ ========
model, ``max_clock_tree_path`` at zero slew  1.293
5% late derate                               +0.065
sg13g2_buf_4 in front of ``clk_core``        +0.061
clock check's own extraction                 -0.009
clock check                                  1.410
============================================ ========

The driver's share is its own delay of 0.027 ns at the port and 0.034 ns
more from its 56 ps output slew, nearly all of it in the root buffer
(0.136 against 0.102 ns). The model's table over
the pin slew covers the second part (1.326 ns at 56 ps before derates).

The extraction step was found by timing the same layout in OpenROAD, as
the clock check does, with ``func.sdc`` and one corner loaded. The check's
own parasitics gave 1.410 ns, the views' slow SPEF (capacitance times
1.12) 1.420 ns and the views' nominal SPEF 1.374 ns. The router gave
1.419 ns and 1.374 ns on the views' two files, so the check's nominal
extraction carries about as much clock-net capacitance as the views' slow
one.

Ruled out
---------

* Several corners in one session. Each model session logs one corner's
  Liberty, and the fast model's 0.535 ns equals the fast block alone.
  A fast model written in a session with slow and fast loaded
  (``write_timing_model -corner fast``) came out with the same clock tree
  paths and clock-to-output tables, so the router does not show the trap
  on this block.
* Parasitics, constraints and clock. The model session reads the corner's
  SPEF and the functional constraints without the driving cells, with
  propagated clocks, and the model equals the annotated arrivals to 1 ps.
* Mean instead of latest. The model holds the latest register (1.293 ns),
  not the mean (1.207 ns).
* Macro clock pins. They are in the model. The earliest register is a
  macro pin, and the latest macro pin is 0.067 ns before the latest
  flip-flop. The clock gates are not counted as registers by the model.

Check in make views
-------------------

``scripts/check_model_clock.tcl`` now runs in ``make views`` and in
``make views-clock``. It repeats the first three rows of the table above
at each corner and stops if a model's ``clk_core`` clock tree path at
zero slew differs from the block by more than 2 ps. ``make views`` on the
copied build, restricted to four cores, wrote the three models again byte
for byte as released and ended with::

    model clock: max_clock_tree_path 1.293 ns, block 1.293 ns, difference -0.000 ns
    model clock: min_clock_tree_path 1.057 ns, block 1.057 ns, difference -0.000 ns
    model clock: pass, slow_1p08V_125C model within 0.002 ns of the block
    model clock: pass, typ_1p20V_25C model within 0.002 ns of the block
    model clock: pass, fast_1p32V_m40C model within 0.002 ns of the block

Its rows at every corner are given in the Hand-off views document (section
Timing models). It failed, as it should, on four bad inputs:

========================================== ===============================================================
Input                                      Message
========================================== ===============================================================
slow model named as the fast one, via make ``FAIL: the fast_1p32V_m40C model's clock tree paths differ``
                                           ``from the block by more than 0.002 ns`` (+0.759 ns)
slow model against the fast block          the same
missing model                              ``FAIL: cannot read .../nothing.lib``
model constraints without derates          ``FAIL: no set_timing_derate* in .../nod.sdc``
========================================== ===============================================================

Before and after
----------------

======================================= ==================== ====================
Item                                    release 1.0          now
======================================= ==================== ====================
slow model ``max_clock_tree_path``      1.293 ns             1.293 ns, unchanged
model checked against the block         no                   every corner
integration balances against            model, no reason     model's clock tree
                                        given                paths, split given
earliest model row named                sink                 register
======================================= ==================== ====================

Not checked
-----------

No chip-level tree was built against the model, so the balance that a tree
builder reaches from ``max_clock_tree_path`` is not shown. The clock check
was left as it is. It still counts the input driver, and at typ and fast
its session with all three corners and one SPEF gives less than a session
with one corner on the same parasitics (0.924 against 0.939 ns at typ and
0.644 against 0.667 ns at fast, and without the driver 0.889 against 0.902
ns and 0.624 against 0.644 ns). At slow both give 1.410 ns. The split by
cause was worked out at the slow corner only. The check covers the
``clk_core`` paths, and the ``pclk`` paths were compared once by hand
(0.589 ns derated, 0.561 ns in the model).
