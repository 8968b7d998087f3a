Hand-off SDC files that read alone
==================================

``make views`` used to copy ``constraints/func.sdc`` behind the grade's
``set CLK_CORE_PERIOD`` into ``func_115.sdc`` and ``func_130.sdc``, and
``constraints/shift.sdc`` unchanged into ``shift.sdc``. Both source the
sign-off command's SDC procedures and take every port budget from
``at_mean_arrival``, which chip integration does not have. Its STA or P&R
session stops at the source line, and without that line every
``set_input_delay`` and ``set_output_delay`` fails, so the block would have
no port budgets at chip level.

Fix
---

``make views`` now writes each hand-off SDC with ``flow/handoff_sdc.tcl``.
In one session with the final database, all three corners and the three
SPEF files of the views, it reads the mode's constraints as the sign-off
does (tree built, the procedures sourced), asks ``at_mean_arrival`` for
each clock's reference, and writes the constraints with every ``{*}$core_clock`` and
``{*}$apb_clock`` replaced by plain words, for example::

    set_input_delay -clock clk_core -reference_pin [get_pins {u_correlator.g_segment\[1\].u_segment.tap_q\[8\]\[1\]$_DFF_P_/CLK}] -max 3.5 [get_ports s_axis_*]

The source line is dropped. Because the procedures also propagate every
clock once the tree is built, each file ends with ``set_propagated_clock
[all_clocks]``. Everything else, comments included, stays as written.

``make views`` then reads each file back (``make handoff-sdc-check``,
``scripts/check_handoff_sdc.tcl``) with the kit's slow Liberty, the LEF
files and the final netlist alone, in a session where ``source`` refuses
every file but the SDC itself and any object query that matches nothing
stops the read. From the constraints as the timer writes them back, it
requires propagated clocks and a budget with a reference pin at every port
but ``clk_core`` and ``pclk``.

Check on bad inputs
-------------------

On a layout built with the RTL of commit 7e19d54 (the BIST exit fix,
before the base-layer revision) and the flow of release 2.2, the check
gave:

=========================================== =========================================================
Input                                       Result
=========================================== =========================================================
``func_115.sdc`` as ``make views`` wrote it fails: ``the constraints source /opt/signoff/sdc.tcl``
before, and ``shift.sdc`` as copied         (line 41 and line 23)
the same ``func_115.sdc`` without its       fails: ``invalid command name "at_mean_arrival"``
source line
the new ``func_115.sdc`` without its        fails: ``65 ports have no budget: evt_valid ...``
``evt_*`` lines
the new ``func_115.sdc`` without            fails: ``leaves the clocks ideal``
``set_propagated_clock``
the new ``func_115.sdc``, ``func_130.sdc``  pass: 191 ports with budgets, 11 clk_core and 9 pclk
and ``shift.sdc``                           budget commands (4 and 4 in shift), each from a reference pin
=========================================== =========================================================

The first case is also in ``make own-checks-fail`` (case ``handoff-sdc``),
and the last result is that of the clean run's views
(runs/36_clean_signoff.rst).

Same budgets as the block's own constraints
-------------------------------------------

``make handoff-sdc-compare`` times the port paths with each hand-off SDC on
the hand-off netlist and SPEF, and with the block's own constraints and the
sign-off command's procedures on the final DEF, one corner a session as at sign-off, and lists the
worst setup and hold slack of the paths from or to each port group. On the
same layout, the largest difference over the two functional grades and
shift at all three corners was 0.002 ns, for example::

    view      corner           ports     check    block hand-off    diff
    func_130  slow_1p08V_125C  samples   setup    2.721    2.723  +0.002
    func_130  slow_1p08V_125C  events    setup    1.934    1.933  -0.001
    handoff timing: largest difference 0.002 ns over 9 corner sessions

On the release layout of runs/36_clean_signoff.rst the largest difference
was 0.003 ns. The differences come from the reference register. The sign-off session
loads one corner and picks the register nearest the mean at that corner,
while the hand-off names one register for all three.
