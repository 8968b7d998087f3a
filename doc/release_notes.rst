Windhover-BHA releases
======================

Release 2.3
-----------

Release 2.3 mends a fault in the exit cycle of a memory BIST run and makes
the hand-off SDC files stand alone. The base layers are laid out again and
signed off at both grades. The figures come from one ``make signoff`` in a
fresh clone of commit eb4970e with an empty build folder
(runs/36_clean_signoff.rst). The release commit, 634576a, adds documents,
run records and comments to that commit, and ``signoff run --release`` on
the clean
run's build gave ``SIGNOFF PASS windhover_bha: 30 passed`` and
``SIGNOFF PASS windhover_bha_130: 30 passed`` with nothing open
(runs/37_release.rst).

=================================== ============= ============= ============== ==============
Figure                              2.2, 115 MHz  2.3, 115 MHz  2.2, 130 MHz   2.3, 130 MHz
=================================== ============= ============= ============== ==============
worst setup slack                   +1.213 ns     +1.218 ns     +0.210 ns      +0.215 ns
worst hold slack (fast)             +0.088 ns     +0.088 ns     +0.088 ns      +0.088 ns
workload power                      83.56 mW      83.49 mW      94.29 mW       94.21 mW
worst static drop at 1.25 times     0.408%        0.409%        0.461%         0.462%
worst current density at 1.25 times 0.640         0.616         0.724          0.696
=================================== ============= ============= ============== ==============

What changed:

* In release 2.2 a record that completed in the first clk_core cycle after
  ``test_bist_done`` rose was lost, in neither bank nor DROPS, and a run
  with five or more dwells could leave a signature of the run in the
  history and fire the signature FIFO's assertion. ``bist_stop`` now falls
  one edge after ``bist_clear``, and a record that BIST drops sends no
  signature. Such a record is now dropped, counted in DROPS and reported by
  a DROP event and IRQ_ST.DROP, and the history is empty after every run
  (interface, section Memory BIST).
* ID reads 0x57480011: base-layer revision 1, metal revision 1.
* The testbench has a memory test exit test (``make bist-exit``, in ``make
  test``), which fails on the RTL of release 2.2.

For chip integration, the pins, the outline and the supply taps do not
change, and the views are new. Each hand-off SDC names the register clock
pin from which its port budgets count (``-reference_pin``), propagates the
clocks itself, and reads without any file of the block's flow. The SDC
files of release 2.2 source a file of the sign-off command and cannot be
read at chip level: use those of release 2.3 (integration notes, section
Port budgets). The clock tree's insertion at slow rose from 1.585 to
1.658 ns (model: 1.358 to 1.526 ns), so balance the demodulator's tree
against the new models.

Release 2.2
-----------

Release 2.2 puts spare cells and a metal revision into the base layout, so
that a fault found after the base layers are made can be fixed with metal
masks alone. The function is that of release 2.1 at every port, cycle for
cycle, ID still reads 0x57480001, and the bench is that of release 2.1. The
layout is new and is signed off again at both grades. The figures come
from one ``make signoff`` in a fresh clone of commit 3fe0739 with an empty
build folder (runs/32_clean_signoff.rst). The release commit, cd3d99a, adds
documents and run records to that commit, and ``signoff run --release`` on
the clean run's build gave ``SIGNOFF PASS windhover_bha: 30 passed`` and ``SIGNOFF PASS windhover_bha_130: 30 passed`` with nothing
open (runs/33_release.rst).

=================================== ============= ============= ============== ==============
Figure                              2.1, 115 MHz  2.2, 115 MHz  2.1, 130 MHz   2.2, 130 MHz
=================================== ============= ============= ============== ==============
worst setup slack                   +1.179 ns     +1.213 ns     +0.176 ns      +0.210 ns
worst hold slack (fast)             +0.093 ns     +0.088 ns     +0.093 ns      +0.088 ns
workload power                      81.14 mW      83.56 mW      91.56 mW       94.29 mW
worst static drop at 1.25 times     0.394%        0.408%        0.445%         0.461%
worst current density at 1.25 times 0.559         0.640         0.631          0.724
=================================== ============= ============= ============== ==============

What changed:

* 122 clusters of spare cells (2,636 cells with their ties, 39,079 µm²,
  1.38% of the core): 98 on a 140 µm grid, 22 where the grid leaves rows
  out of reach and one at each of the interrupt and read-data registers of
  ``u_ctrl``. Every cell of the block has a spare of each kind within
  180 µm. The spare flip-flops are clocked, reset and scanned, so the
  seven clk_core chains hold 1,059 or 1,060 flip-flops.
* ID's metal revision (ID[3:0]) comes from four tie cells, each with a tie
  of the other kind beside it, so a metal change moves a bit with one
  connection.
* ``make spare-check`` checks the spares pin by pin and is part of ``make
  signoff``. The scan shift test takes its ones fill from the chain report.
* A trial of the planned first ECO, the DETECT interrupt and metal
  revision 2, passed its logic, timing, layout and deck checks at 7.692 ns
  in metal alone (``make eco-trial``, runs/31_eco_trial.rst). It is not
  released.

For chip integration, the pins, the outline and the supply taps do not
change. The views are new: the timing models' clock tree paths, the
netlist and the parasitics follow the new layout, and
``windhover_bha_spares.csv`` lists the spare cells for a metal ECO (see
the integration notes, section Metal ECO). The workload power that the
integration notes give for the supply budget rises by 3%.

Release 2.1
-----------

Release 2.1 makes the testbench's workload a power virus for the
correlator's arithmetic as well as its delay line, and signs the static
drop and the grid's current density off again under it at both grades. The
RTL, the constraints and the layout are those of release 2.0: the final DEF
and netlist are byte for byte those of release 2.0, and its GDS differs
only in the date stamps of its library and structure headers, so the
hand-off views of release 2.0 stand. The figures come from one ``make
signoff`` in a fresh clone of commit db95d41 with an empty build folder
(runs/28_clean_signoff.rst). The release commit, 4ee976a, adds documents
and run records to that commit, and ``signoff run --release`` on its build
gave ``SIGNOFF PASS windhover_bha: 30 passed`` and ``SIGNOFF PASS
windhover_bha_130: 30 passed`` with nothing open (runs/29_release.rst).

=================================== ============= ============= ============== ==============
Figure                              2.0, 115 MHz  2.1, 115 MHz  2.0, 130 MHz   2.1, 130 MHz
=================================== ============= ============= ============== ==============
workload power                      80.23 mW      81.14 mW      90.62 mW       91.56 mW
correlator power                    47.90 mW      48.57 mW      54.14 mW       54.84 mW
worst static drop at 1.25 times     0.393%        0.394%        0.444%         0.445%
worst current density at 1.25 times 0.556         0.559         0.629          0.631
throughput                          115.01 Msym/s 115.01 Msym/s 130.005 Msym/s 130.005 Msym/s
=================================== ============= ============= ============== ==============

What changed:

* The workload run drives each sample part within one quantizer complement
  pair that changes from dwell to dwell over all eight classes, with a
  reference that holds 13 negative parts in every segment. The
  specification derives it stage by stage by the RTL's registers (section
  Power virus). Searches restart as soon as the last one ends.
* The release 2.0 workload stays as the run ``steady`` with every check
  that it makes, and both grades take their power from the run
  ``test=workload`` by name. The bench has twelve runs.
* ``make window-activity`` gives each register group's toggle rate beside
  that of release 2.0 and its share of the power, and fails below the
  specification's floors, as it does on the release 2.0 workload's activity
  (runs/27_virus_stimuli.rst).
* ``macro_mw`` comes from the virus's window at each grade.

For chip integration nothing changes: the views, the timing, the pins and
the supply taps are those of release 2.0. The workload power that the
integration notes give for the supply budget rises by about 1%.

Release 2.0
-----------

Release 2.0 adds a 130 MHz speed grade, for carriers of up to 130 Msym/s,
in the outline of release 1.0. The function at every port is that of
release 1.3, cycle for cycle, and the testbench of release 1.3 is held. One
layout is signed off at 115 MHz (configuration windhover_bha) and at
130 MHz (windhover_bha_130). The layout and figures come from one ``make
signoff`` in a fresh clone of commit 6a0bba8 with an empty build folder
(runs/25_clean_signoff.rst). The release commit, 454d22c, adds documents,
run records and a mended report script (``scripts/area_breakdown.py``) to
that commit, and ``signoff run --release`` on its build gave ``SIGNOFF PASS
windhover_bha: 30 passed`` and ``SIGNOFF PASS windhover_bha_130: 30
passed`` with nothing open (runs/26_release.rst).

=================================== ============== ============== ==============
Figure                              Release 1.3    Release 2.0,   Release 2.0,
                                                   115 MHz        130 MHz
=================================== ============== ============== ==============
clk_core setup slack (slow)         +0.337 ns      +1.179 ns      +0.176 ns
hold slack (fast)                   +0.091 ns      +0.093 ns      +0.093 ns
synthesized standard cells          34,934         35,025         the same
placed cells without fill           42,804         44,736         the same
cell area                           862,831 µm²    891,888 µm²    the same
die area                            2,899,157 µm²  2,899,157 µm²  the same
workload power                      75.46 mW       80.23 mW       90.62 mW
worst static drop at 1.25 times     0.335%         0.393%         0.444%
throughput                          115.01 Msym/s  115.01 Msym/s  130.005 Msym/s
=================================== ============== ============== ==============

For chip integration:

* Choose the grade by the highest symbol rate of the demodulator and run
  clk_core at its frequency (integration notes, section Speed grades). The
  hand-off views carry the functional SDC of each grade
  (``func_115.sdc``, ``func_130.sdc``) and one set of layout, abstract,
  netlist, parasitics and timing models for both.
* At 130 MHz hold ``rst_core_n`` low for at least 9 clk_core and 3 pclk
  cycles.
* The views come from ``build/views`` (``make views``) again; the scan
  output gates are part of the layout from scan stitching on.
* The layout is new: placement, clock tree and routing differ from release
  1.3, and the model's clock tree paths with them (integration notes,
  section Clocks).

The README lists what stays open.

Release 1.3
-----------

Release 1.3 is a functional ECO on the routed release 1.2 database. Each
``test_scan_out`` bit is gated by ``test_mode``, so the port is 0 in
operation, as the RTL drives it, and shows its chain's last flop in scan
test. The RTL, constraints and flow scripts are those of release 1.2, and
``make signoff`` rebuilds and signs off the release 1.2 database before it
runs the ECO script and the ECO's own sign-off configuration. The layouts
and figures come from one ``make signoff`` in a fresh clone of commit
bf6a2b7 with an empty build folder (runs/20_scan_out_eco.rst). The release
commit, b477a83, adds documents and run records to that commit, and
``signoff run signoff/windhover_bha_eco1.toml --release`` on its build gave
``SIGNOFF PASS windhover_bha_eco1: 31 passed`` with nothing open
(runs/21_release.rst).

=================================== ============== ==============
Figure                              Release 1.2    Release 1.3
=================================== ============== ==============
``test_scan_out`` with              last flop of   0
``test_mode`` low                   each chain
placed cells without fill           42,795         42,804
clk_core setup slack (slow)         +0.337 ns      +0.337 ns
hold slack (fast)                   +0.091 ns      +0.091 ns
workload power                      75.46 mW       75.46 mW
=================================== ============== ==============

For chip integration only the scan outputs change: they no longer toggle in
operation and are never unknown in a netlist simulation with ``test_mode``
low. Take the hand-off views from ``build/eco1/views`` (``make
eco1-views``). The README lists what stays open.

Release 1.2
-----------

Release 1.2 signs the block off under the power-virus workload. The RTL,
constraints and layout are those of release 1.1, and the final DEF and
netlist are byte for byte the same, so the hand-off views of release 1.1
stand for release 1.2 and need no rebuild. The layout and figures come from
one ``make signoff`` in a fresh clone of commit 223e760 with an empty build
folder (runs/18_clean_signoff.rst). The release commit, e9ab8a7, adds
documents and run records to that commit, and
``signoff run signoff/windhover_bha.toml --release`` on its build gave
``SIGNOFF PASS windhover_bha: 30 passed`` with nothing open
(runs/19_release.rst).

=================================== ============== ==============
Figure                              Release 1.1    Release 1.2
=================================== ============== ==============
power window                        whole run      three full-
                                                   history
                                                   searches
workload power                      66.21 mW       75.46 mW
worst static drop at 1.25 times     0.310%         0.335%
worst current density at 1.25 times not judged     0.591 of the
                                                   limit
delay-line bits toggling every      not measured   100%
cycle
mutant survivors, default draw      7              4
=================================== ============== ==============

For chip integration only the power figures change: the block takes
75.46 mW in its virus workload, and its own drop is 0.335% of 1.2 V at
1.25 times that power (integration notes, section Power). The testbench is
no longer held: its workload run is the virus, new checks kill four
mutants, and the interface document now gives ``apb_prdata`` outside a
read's data phase. The README lists what stays open.

Release 1.1
-----------

Release 1.1 recovers area. The function at every port is that of release
1.0, and the testbench and its model are those of release 1.0 byte for
byte. The block is ``windhover_bha``, 1,936.80 × 1,496.88 µm
(2,899,157 µm²), with clk_core at 115 MHz and pclk at 50 MHz. Its layout
and figures come from one ``make signoff`` in a fresh clone of commit
6f54ce4 with an empty build folder (runs/14_clean_signoff.rst). The release
commit, c0a2957, adds documents and run records to that commit, and the
result of
``signoff run signoff/windhover_bha.toml --release`` on its build is in
runs/15_release.rst.

=================================== ============== ==============
Figure                              Release 1.0    Release 1.1
=================================== ============== ==============
synthesized standard cells          38,699         34,934
placed cells without fill           47,680         42,795
die area                            2,958,198 µm²  2,899,157 µm²
setup slack, worst mode and corner  +0.960 ns      +0.337 ns
hold slack, worst mode and corner   +0.046 ns      +0.091 ns
clk_core insertion and skew, slow   1.410, 0.436   1.767, 0.522
                                    ns             ns
workload power                      74.07 mW       66.21 mW
worst static drop at 1.25 times     0.376%         0.310%
detection latency, throughput       11 cycles,     11 cycles,
                                    115.01 Msym/s  115.01 Msym/s
=================================== ============== ==============

For chip integration the outline, the tap positions, the pin positions and
the clock figures have changed (integration notes). Rebuild the views with
``make views`` from the release commit. Held registers load on gated clocks
(65 gates in the RTL), the correlator's reference parts sit in their
segments, and the layout repairs only where a limit or a failing path needs
it. The README lists what stays open.

Release 1.0
-----------

Release 1.0 hands Windhover-BHA to chip integration as one flat hard block
in IHP SG13G2, ``windhover_bha``, 1,956.48 × 1,512.00 µm, with clk_core at
115 MHz and pclk at 50 MHz. Its layout and figures come from one
``make signoff`` in a fresh clone of commit 093c7e2 with an empty build
folder, which ended with ``SIGNOFF PASS windhover_bha: 29 passed``
(runs/08_clean_signoff.rst). The release commit adds documents and run
records to that commit. The result of
``signoff run signoff/windhover_bha.toml --release`` on the release
commit's build is recorded in runs/09_release.rst, which is added after the
release commit.

Contents
~~~~~~~~

``make views`` writes the hand-off views of the release layout to
``build/views``.

=============================== ==========================================
File                            Contents
=============================== ==========================================
``windhover_bha.gds``           the layout with the kit's cells and SRAMs
``windhover_bha.lef``           the abstract, with 195 pins and every
                                pin-layer obstruction cut back around the
                                pins
``windhover_bha.v``             the final netlist without fill cells
``windhover_bha_*.spef``        parasitics at the slow, typical and fast
                                corners
``windhover_bha_*.lib``         timing models at the three corners
``func.sdc``, ``shift.sdc``     the constraints of both modes
=============================== ==========================================

Use the integration notes for placing the block, its clocks, resets,
port budgets, taps and test modes, the views document for what each view
holds, and the IR drop report for the block's own drop.

Figures
~~~~~~~

=================================== ======================================
Figure                              Value
=================================== ======================================
setup slack, worst mode and corner  +0.960 ns
hold slack, worst mode and corner   +0.046 ns (shift, fast)
clk_core insertion and skew, slow   1.410 ns and 0.436 ns
workload power                      74.07 mW
worst static drop                   0.301% (VSS), 0.376% at 1.25 times
detection latency, throughput       11 cycles, 115.01 Msym/s
synthesized and placed cells        38,709 and 47,680 (without fill)
=================================== ======================================

Open
~~~~

These are open in release 1.0, each with its reason in the README's status:

- The cell count is above the planned 32,000.
- Three mutants survive, each argued to be invisible at the ports.
- The DRC ran without the density rules, the SRAM macros are black boxes to
  DRC and LVS, and the grid's current density was not judged.
- The timing models leave out the crossing bounds between the clocks, and
  their slow-corner clk_core insertion is 0.12 ns below the measured one.
- ``test_scan_out`` is unknown in a netlist simulation of functional
  operation until the last flops of the chains are written.
- The macro power correction holds for the present workload, whose period
  search is short.
