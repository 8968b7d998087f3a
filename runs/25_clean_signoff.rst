Release 2.0: clean sign-off of both speed grades
=================================================

``make signoff`` ran once from a fresh clone of commit 6a0bba8 with an
empty build folder, on 8 threads, and took 71 minutes 15 seconds (4,275 s). It synthesized the RTL,
built the layout to GDS at 7.692 ns, signed it off at 115 MHz
(``signoff/windhover_bha.toml --record``) with the project's own checks and
the cell count, then at 130 MHz (``signoff/windhover_bha_130.toml
--record``) with the 130 MHz workload's window activity and current
density. It ended::

    SIGNOFF PASS windhover_bha: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock check: pass (insertion at most 3.0 ns, skew at most 0.6 ns)
    floorplan check: all passed
    scan shift: PASS: all 8 chains shift at their stitched length and keep their last bit
    current density: PASS at 1.25 times the analyzed currents
    window_activity: PASS
    SIGNOFF PASS windhover_bha_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    window_activity: PASS
    current density: PASS at 1.25 times the analyzed currents
    make signoff exit 0 after 4275 s

A first clean run, of commit f2c1ab7, had given the same two SIGNOFF PASS
lines on the same layout, and then stopped in the 130 MHz window activity,
which compared the run's clk_core with design.json's 8.695 ns. Commit
6a0bba8 gives that check the grade's design description (and the stage
hash files a temporary file each); its final DEF is byte for byte that of
the first run and of runs/24_strap_density. Neither grade's pending list
holds a row: tb/pending has only the locked row.

.. image:: 25_layout.png
   :width: 60%

After the first clean run, on its build (the same final DEF as this run's),
``make views``, ``make own-checks-fail``, ``make equiv-130-fail``,
``make ref-readback-slack`` and ``make area-breakdown`` ran::

    model clock: pass, slow_1p08V_125C model within 0.002 ns of the block
    model clock: pass, typ_1p20V_25C model within 0.002 ns of the block
    model clock: pass, fast_1p32V_m40C model within 0.002 ns of the block
    own-checks-fail: all 10 checks failed on their bad inputs
    expect_check_fail: equiv failed as it must: outputs: 1 of 110 outputs differ from the synthesised netlist: test_scan_out[3]
    expect_check_fail: rtl failed as it must: outputs: 1 of 110 outputs differ from the RTL: test_scan_out[3]
    path slack: setup at slow_1p08V_125C, period 8.695 ns: 8.333 ns, ends at u_ctrl.reg_rdata[17]$_DFF_P_/D
    path slack: hold at fast_1p32V_m40C, period 8.695 ns: 0.362 ns, ends at u_ctrl.reg_rdata[29]$_DFF_P_/D
    path slack: setup at slow_1p08V_125C, period 7.692 ns: 6.327 ns, ends at u_ctrl.reg_rdata[17]$_DFF_P_/D
    path slack: hold at fast_1p32V_m40C, period 7.692 ns: 0.362 ns, ends at u_ctrl.reg_rdata[29]$_DFF_P_/D

The REF readback's slack counts two periods (15.384 ns at 130 MHz): timed
in one, as before the multicycle path, it would miss by 1.365 ns at 7.692
ns. ``make area-breakdown`` first stopped on the correlator's ``count_tap``
registers, which no row of its table named since release 1.1; with that
mended it gives 35,025 standard cells, 22,204 in the correlator.

The only RTL change of the release is the assertion ``ref_two_cycles`` in
``whb_ctrl``. The register map synthesized alone from the present RTL was
proved equal to its form at release 1.3 by the equivalence checker (``make
equivalence-unit UNIT=whb_ctrl UNIT_BASE=b477a83 UNIT_TIES=
UNIT_REGISTERS=free SYNTH_SCRIPT=COPY``), with registers free from reset as
in release 1.1, starting from a reset of 8 clock edges. COPY is a copy of
the synthesis script without its line that keeps the correlator segment's
hierarchy, which stops a synthesis of any unit that has no segment. The
proof with registers paired by name was inconclusive on ``min_pairs``,
which no name pairs. The tool notes give the verdict and the command in
full.

Before and after
----------------

Release 1.3 is the ECO's layout of runs/20_scan_out_eco.rst at 115 MHz.
Slacks are in ns, from each configuration's sign-off; the shift mode is the
same in both configurations.

==================================== ========================= ========================= =========================
Figure                               Release 1.3, 115 MHz      Release 2.0, 115 MHz      Release 2.0, 130 MHz
==================================== ========================= ========================= =========================
clk_core period                      8.695 ns                  8.695 ns                  7.692 ns
synthesized standard cells           34,934                    35,025                    the same netlist
placed cells without fill            42,804                    44,736                    the same layout
cell area                            862,830.7 µm²             891,888.3 µm²             the same layout
die area                             2,899,157 µm²             2,899,157 µm²             the same layout
wire length                          3.023 m                   3.355 m                   the same layout
global route overflow                1 track on 1 edge         none                      the same layout
setup, func, slow / typ / fast       +0.337 / +3.511 / +3.837  +1.179 / +3.607 / +3.818  +0.176 / +2.640 / +2.815
hold, func, slow / typ / fast        +0.240 / +0.150 / +0.091  +0.255 / +0.156 / +0.093  +0.255 / +0.156 / +0.093
setup, shift, slow / typ / fast      +18.183 / +20.511 /       +18.567 / +20.753 /       the same
                                     +21.750                   +21.909
hold, shift, slow / typ / fast       +0.240 / +0.149 / +0.091  +0.255 / +0.156 / +0.093  the same
clk_core insertion, skew at slow     1.767, 0.522              1.566, 0.406              the same layout
(own check)
the same at typ / fast               1.148, 0.320 /            1.010, 0.264 /            the same layout
                                     0.795, 0.208              0.700, 0.193
workload power                       75.46 mW                  80.23 mW                  90.62 mW
worst drop at the workload's power,  0.268% / 0.240%           0.314% / 0.260%           0.355% / 0.294%
VSS / VDD
the same at 1.25 times               0.335% / 0.300%           0.393% / 0.325%           0.444% / 0.367%
worst current density at 1.25 times  0.591                     0.556                     0.629
(share of the limit)
detection latency (bench)            11 cycles                 11 cycles                 11 cycles
throughput (bench)                   115.01 Msym/s             115.01 Msym/s             130.005 Msym/s
line / branch coverage               98.8% / 96.4% (runs/23,   98.8% / 96.4%             98.8% / 96.6%
                                     the same RTL)
mutants caught, all / control        29 of 30 / 17 of 20       29 of 30 / 17 of 20       29 of 30 / 17 of 20
==================================== ========================= ========================= =========================

Placed cells by origin (``make cell-count``):

=============================================== ============ ============
Origin                                          Release 1.3  Release 2.0
=============================================== ============ ============
synthesized logic still in place                34,788       34,617
tie cells                                       964          931
port buffers                                    188          188
planned trees                                   2,221        2,426
design repair (slew, load, fanout)              821          756
setup repair                                    107          1,147
clock-gate copies                               1,886        2,162
clock tree buffers                              949          1,246
hold cells                                      867          1,252
antenna diodes                                  4            2
scan output gates and their buffer              9 (ECO)      9
placed cells without fill                       42,804       44,736
=============================================== ============ ============

The grade costs 91 synthesized cells (synthesis at 7.692 ns), 1,932 placed
cells, most of them setup repair (+1,040), hold cells (+385), tree buffers
(+297) and clock-gate copies (+276), and 29,058 µm² of cell area (+3.4%),
in the same outline.

Worst paths at 7.692 ns
-----------------------

Every setup endpoint of the func mode at the slow corner with less than
0.5 ns of slack (the sign-off's endpoint table): 163 in u_logger, the
record SRAMs' read registers (worst +0.176 ns), and 12 in u_search, the
schedule SRAM's read register (worst +0.369 ns). The five worst::

    +0.176  u_logger.g_memory[2].u_sram.u_macro (A_DOUT[24])  ->  u_logger.g_memory[2].u_sram.rdata[24]
    +0.242  u_logger.g_memory[4].u_sram.u_macro               ->  u_logger.g_memory[4].u_sram.rdata[11]
    +0.249  u_logger.g_memory[4].u_sram.u_macro               ->  u_logger.g_memory[4].u_sram.rdata[15]
    +0.254  u_logger.g_memory[2].u_sram.u_macro               ->  u_logger.g_memory[2].u_sram.rdata[21]
    +0.259  u_logger.g_memory[0].u_sram.u_macro               ->  u_logger.g_memory[0].u_sram.rdata[0]

The worst spends 6.749 ns from the macro's ``A_CLK`` to ``A_DOUT[24]``; two
inverters of setup repair drive the read register, whose setup takes
0.374 ns, and the macro is clocked 0.12 ns ahead of the register.

Both grades
-----------

Each configuration's sign-off, on the one layout:

=========== ================================ ================================
Check       windhover_bha (115 MHz)          windhover_bha_130 (130 MHz)
=========== ================================ ================================
lock        PASS (3 of 3)                    PASS (3 of 3)
design      PASS (14 of 14)                  PASS (14 of 14)
bench       PASS (15 of 15), 115.01 Msym/s,  PASS (15 of 15), 130.005
            latency 11                       Msym/s, latency 11
coverage    PASS, lines 98.8%, branches      PASS, lines 98.8%, branches
            96.4%                            96.6%
mutants     PASS, 29 of 30, 17 of 20         PASS, 29 of 30, 17 of 20
gatesim     PASS (22 of 22)                  PASS (22 of 22)
equiv, rtl  PASS, 102 of 102 outputs         PASS, 110 of 110 outputs
slack       PASS (42 of 42), +1.179 ns       PASS (42 of 42), +0.176 ns
power, ir   PASS, 80.23 mW, 0.314% VSS       PASS, 90.62 mW, 0.355% VSS
goals       PASS, 115.01 Msym/s, 11 cycles,  PASS, 130.005 Msym/s, 11
            2,899,157 µm²                    cycles, 2,899,157 µm²
others      PASS: size, structure,           the same
            crossings, placement, macros,
            grid, routing, antenna, drc,
            lvs, corners, parasitics,
            clocks, electrical, sdc,
            constrained, exceptions
N/A         frozen, rebuilt, levels,         the same
            faults, record (figures
            written with --record)
=========== ================================ ================================

The equivalence of the 130 MHz configuration holds ``test_mode`` and
``test_scan_en`` at 0 and compares all 110 outputs, ``test_scan_out``
among them; that of the base configuration keeps ``test_mode`` free and
compares 102. The mutant survivors are the same four at both grades (14,
91, 95, 105; README). ``macro_mw`` of the 130 MHz configuration was derived
from the 130 MHz power window (0.028 and 0.003 mW per macro).
