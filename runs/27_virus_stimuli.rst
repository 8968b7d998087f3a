Release 2.1: power and drop of three stimuli at 130 MHz
=======================================================

The sign-off's power and drop checks ran at 7.692 ns on the release 2.0
layout (the clean-run build of commit 6a0bba8) for three stimuli of the
workload run, each with its own configuration and output folder
(``make stimulus-power``, ``--only power,ir``, 4 threads each, about 10
minutes each). The bench was that of commit 238059b with the setup-phase fix
of the next commit. Each configuration is the 130 MHz grade's with the
workload line replaced, and keeps the ``macro_mw`` of release 2.0:

=========== ================================ =============================================
Stimulus    Workload line                    Samples and reference
=========== ================================ =============================================
release20   ``+test=workload                 the release 2.0 workload: classes 0 and -1,
            +stimulus=release20``            reference 0xCCCCCCCC
virus       ``+test=workload                 the derived virus (specification, Power
            +stimulus=virus``                virus)
random      ``+test=workload                 the virus's levels, dwells and lead, with each
            +stimulus=random``               sample's signs and the reference drawn at random
=========== ================================ =============================================

Every run passed its bench checks on the final netlist and gave its window
from its own FIGURE lines. The release20 run reproduces the release 2.0
sign-off exactly (90.618 mW, 0.355%).

Power
-----

========================= ========= ========= =========
Figure                    release20 virus     random
========================= ========= ========= =========
window start, ns          1,271,160 1,271,160 1,271,200
window end, ns            1,624,032 1,621,578 1,621,616
clk_core cycles in window 45,875    45,556    45,556
total power, mW           90.618    91.563    73.364
sequential cells, mW      46.604    47.162    34.933
clock network, mW         25.314    25.416    25.341
combinational cells, mW   15.927    16.193    10.296
SRAM macros, mW           2.774     2.792     2.794
u_correlator, mW          54.139    54.836    36.853
u_search, mW              7.203     7.244     7.281
u_logger, mW              6.200     6.040     5.999
u_detector, mW            2.373     2.685     2.675
u_events, mW              1.571     1.580     1.557
clock tree buffers, mW    16.984    16.984    16.984
worst drop VSS            0.355%    0.356%    0.262%
worst drop VDD            0.294%    0.295%    0.233%
worst drop VSS at 1.25 P  0.444%    0.445%    0.328%
current density at 1.25 P 0.629     0.631     0.491
========================= ========= ========= =========

The virus gives the highest total power and the highest correlator power
of the three, as the derivation requires, but by only 0.945 mW (1.0%) and
0.697 mW over the release 2.0 workload. The two already share the delay
line at one toggle per bit and cycle and the sums' adder trees, which
together take 45% of the power. What the virus adds is in groups that are
small: the metric, the peak hold, the frequency estimator and the
detector's averages. The random stimulus halves the delay line's and the
sums' rates and loses 18.2 mW. The drop at 1.25 times is a column of the
worst drop times 1.25 (the analysis is linear), and the current density is
the worst ratio to the technology LEF's limit from ``make current-density``
on each run's current files (Metal1, VSS, at 215.5, 639.3 µm in every run).

Toggle rates by register group
------------------------------

Mean toggles per bit per clk_core cycle and the group's share of the power
(its flip-flops and the combinational cells that feed only them), from
``scripts/window_activity.py`` on each run:

========================= ============== ============== ==============
Group                     release20      virus          random
========================= ============== ============== ==============
delay line                1.0000 (26.5%) 0.9986 (26.2%) 0.4954 (20.9%)
segment sums              0.9375 (18.9%) 0.9794 (18.9%) 0.4846 (13.5%)
sum copies                0.9375 (2.3%)  0.9794 (2.3%)  0.4846 (1.9%)
segment powers            0.3333 (2.4%)  0.2799 (2.0%)  0.2320 (2.6%)
metric                    0 (0.1%)       0.2318 (0.2%)  0.2832 (0.2%)
peak hold metric          0 (0.1%)       0.0872 (0.1%)  0.0075 (0.1%)
peak hold sums            0 (1.0%)       0.2945 (1.5%)  0.0129 (0.6%)
frequency working set     0 (0.0%)       0.0022 (0.3%)  0.0016 (0.0%)
frequency multiplier      0.0020 (0.0%)  0.0654 (0.1%)  0.0820 (0.1%)
frequency angle steps     0.0443 (0.2%)  0.0374 (0.2%)  0.0328 (0.2%)
detector squares          0.2786 (0.3%)  0.3301 (0.4%)  0.3302 (0.4%)
detector short average    0.1838 (0.2%)  0.3320 (0.2%)  0.3295 (0.2%)
detector long average     0.1820 (0.3%)  0.2813 (0.3%)  0.2801 (0.4%)
========================= ============== ============== ==============

With the floors of the specification in scripts/register_groups.toml, the
check passes on the virus and fails on the other two::

    release20: window_activity: FAIL register groups below their floor in toggles per bit per
      clk_core cycle: metric 0.000000 < floor 0.18, peak hold metric 0.000000 < floor 0.069,
      peak hold sums 0.000000 < floor 0.23, frequency working set 0.000000 < floor 0.0017,
      frequency multiplier 0.001962 < floor 0.052, detector short average 0.183822 < floor 0.26,
      detector long average 0.182017 < floor 0.22
    virus: window_activity: PASS
    random: window_activity: FAIL 0.0% of the delay-line bits toggle in every cycle, below 95%;
      register groups below their floor ...: delay line 0.495426 < floor 0.99, ...

The release20 line is the check seen to fail on the activity of the
release 2.0 workload.

Drop
----

The virus's drop maps (runs/27_ir_vss.png and runs/27_ir_vdd.png, from
``scripts/ir_map.py``) have the hot spots of release 2.0, at the west edge
beside correlator segment 7:

====== ======== ============= ===================================================
Rail   Drop mV  x, y µm       Instance
====== ======== ============= ===================================================
VSS    4.273    23.5, 1,379.7 filler beside segment 7
VSS    4.271    56.6, 1,380.0 u_correlator segment 7 delay-line flop tap_i[19][0]
VDD    3.535    18.3, 1,269.6 u_correlator segment 7 delay-line flop tap_i[14][2]
====== ======== ============= ===================================================

Both the drop (0.445% of the 2% limit at 1.25 times) and the current
density (0.631 of the limit) leave the grid of release 2.0 as it is, so
the layout does not change.

What was not run here: the 115 MHz grade's comparison stimuli (its virus
power is in the section below and in runs/28_clean_signoff), and another
draw of the virus's levels on the netlist.

Macro power
-----------

``scripts/macro_power.py`` on the virus run's activity and instance table
gives the record macros 0.0280 mW and the 16-bit macros 0.0035 mW per
instance that the analysis misses (release 2.0: 0.0280 and 0.0034), which
the 130 MHz grade's ``macro_mw`` now holds::

    macro_power: RM_IHPSG13_1P_512x32_c2_bm_bist x8: analysis 0.0101 mW, counted 0.2344 mW, short 0.0280 mW per instance
    macro_power: RM_IHPSG13_1P_512x16_c2_bm_bist x2: analysis 2.5493 mW, counted 2.5562 mW, short 0.0035 mW per instance

A power check of the 115 MHz grade on the same layout (``--only power``,
4 threads, with the ``macro_mw`` of release 2.0) gave 81.143 mW for the
virus, and the script gives 0.0265 and 0.0031 mW per instance there
(release 2.0: 0.0266 and 0.0030), which that grade's ``macro_mw`` now
holds::

    macro_power: RM_IHPSG13_1P_512x32_c2_bm_bist x8: analysis 0.0095 mW, counted 0.2218 mW, short 0.0265 mW per instance
    macro_power: RM_IHPSG13_1P_512x16_c2_bm_bist x2: analysis 2.2553 mW, counted 2.2614 mW, short 0.0031 mW per instance
