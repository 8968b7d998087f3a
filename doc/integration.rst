Windhover-BHA integration notes
===============================

Windhover-BHA is delivered as one flat hard block, ``windhover_bha``, with
its pins on the west and north edges. The west edge faces the demodulator
(samples, event bus, ``clk_core`` and ``rst_core_n``), and the north edge
carries APB, the interrupt and the test port. The ports and registers are
defined in the Windhover-BHA interface. These notes give what you need to place
the block in the chip and to bring it up.

Clocks
------

========= ========= ============================ ===================================
Clock     Frequency Source                       Requirement at the block pin
========= ========= ============================ ===================================
clk_core  115 MHz   the demodulator's symbol     shared with the demodulator, see
          or        clock                        below
          130 MHz
pclk      50 MHz    the APB bus clock            asynchronous to clk_core, no phase
                                                 relation needed
========= ========= ============================ ===================================

The demodulator and the block share clk_core, and the sample and event
budgets assume that both trees are balanced. The block's own tree, from
the ``clk_core`` pin to every flip-flop, clock gate and macro clock pin,
must have an insertion delay of at most 3.0 ns and a skew of at most 0.6 ns
at every corner.

Balance the demodulator's tree against the clock tree paths of the block's
timing model, ``max_clock_tree_path`` and ``min_clock_tree_path`` on
``clk_core`` (1.526 ns and 1.094 ns at the slow corner and zero slew). Your
tree builder and timer read them at the slew that your tree delivers at the
pin. They give the latest and earliest arrival at a register of the block,
counted from the ``clk_core`` pin without derates, which is the basis on
which a tree builder balances. The model's arcs carry the block's derates,
and your timer still checks the sample and event paths in full with them.

Do not balance against the measured insertion in the table below (1.658 ns
at slow). It is the block's own limit check and also counts the 5% late
derate (0.077 ns at slow) and the sg13g2_buf_4 that the constraints put in
front of the pin (0.060 ns), less 0.005 ns from the check's own extraction.
Your tree takes the place of that driver. Note that the port budgets count
from the mean register arrival, 1.454 ns at slow without derates, so a tree
balanced to the latest register clocks the demodulator up to 0.072 ns after
the edge that the budgets assume.

=================================== ======== ======== ========
Figure (ns)                         slow     typ      fast
=================================== ======== ======== ========
clk_core insertion, model           1.526    0.957    0.639
clk_core earliest register, model   1.094    0.687    0.459
pclk insertion, model               0.757    0.483    0.330
clk_core insertion, measured        1.658    1.097    0.776
clk_core skew, measured             0.417    0.277    0.200
=================================== ======== ======== ========

The figures come from the final layout of release 2.3
(runs/36_clean_signoff.rst), with the models of its ``make views``; they are the same for both speed
grades, since the grades share the layout and the models. The model rows
are the ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of the
clock pins in each corner's Liberty model, at zero input slew. Registers
there are the flip-flops and macro clock pins, and clock gates do not
count. The measured rows come from ``make clock-check`` on the final DEF
with its own extraction at nominal capacitance and the 5% late derate,
timed from the clock source through the sg13g2_buf_4 driver of the
constraints. Insertion there is the latest arrival at any sink, and skew
is the latest less the earliest. The run record Model clock insertion
splits the difference between the two by cause for release 1.0. The clock
check measures clk_core only, and pclk, which has no limit of its own, is
given by the models alone. At the slow corner the earliest clk_core sink is
an SRAM clock pin (``A_CLK`` of record bank 1, word 3), which the tree
clocks early for hold, and the latest a register of the search unit
(``u_search.qualify_q[10]``).

In scan shift both clock ports take the tester clock at 25 MHz (40 ns).

Speed grades
~~~~~~~~~~~~

From release 2.0 on the same layout is signed off at two clk_core
frequencies. Choose the grade by the highest symbol rate that the
demodulator will deliver, and run clk_core at that grade's frequency:

======== ========== ============== ========================= =====================
Grade    clk_core   Symbol rate    Sign-off configuration    Constraints in the
                                                             hand-off views
======== ========== ============== ========================= =====================
115 MHz  8.695 ns   up to 115      windhover_bha             func_115.sdc,
                    Msym/s                                   shift.sdc
130 MHz  7.692 ns   up to 130      windhover_bha_130         func_130.sdc,
                    Msym/s                                   shift.sdc
======== ========== ============== ========================= =====================

What changes between the grades:

* The clk_core period, and with it the figures that the constraints take
  from it: the bound on every path between clk_core and pclk and on the
  asynchronous inputs (one clk_core period), and the functional budget of
  the test port (40% of the period: 3.478 ns at 115 MHz, 3.077 ns at
  130 MHz). Time your side of the test port with the grade's figure.
* The minimum length of ``rst_core_n``: 8 clk_core cycles at 115 MHz and 9
  at 130 MHz, and 3 pclk cycles in both (section Resets).
* The workload power and the drop, which follow the clock (Power).

What stays: the netlist, the layout, the abstract, the timing models, the
sample, event and APB budgets in nanoseconds, pclk, the scan shift mode,
the latency of 11 clk_core edges from the last header symbol to its
detection event, and the function at every port. The timing models are the
same for both grades; take the clk_core period and the test port budget
from the grade's SDC.

Resets
------

Both resets are active low and may be asserted and released at any time
relative to either clock. Each is synchronized inside the block.

============ =========================== =========================================
Reset        Minimum length              Note
============ =========================== =========================================
rst_core_n   8 clk_core and 3 pclk       hold it for both counts, which is
             cycles; 9 clk_core at       69.6 ns at 115 MHz and 69.2 ns at
             130 MHz                     130 MHz
presetn      3 pclk and 3 clk_core       60 ns at the rated clocks
             cycles
============ =========================== =========================================

At power-up assert both resets while both clocks run, for at least their
minimum lengths. They can be released in either order. An APB transfer
that needs the core while ``rst_core_n`` is low ends with ``apb_pslverr``.
The core ignores samples in the first three clk_core cycles after its
reset ends, and the timestamp counts from the first symbol after that.

Either reset can later be asserted alone. A reset of the APB side leaves
the core and the event bus running. A reset of the core sets the event bus
idle (``evt_valid`` low and ``evt_data`` zero) from the third clk_core edge
after ``rst_core_n`` falls. The first two edges either complete an event or
leave the bus idle, and the bus never changes between clk_core edges.

Port budgets
------------

The budgets below are the delays outside the block that the block is built
to meet. They count from the clock edge as it arrives at the block's
registers, which is the edge at the demodulator's registers when the two
trees are balanced. Each hand-off SDC therefore gives every budget with
``-clock`` and ``-reference_pin`` on one register clock pin of the block,
one for clk_core and one for pclk. That register is the one whose clock
arrival lies nearest the mean arrival of the block's registers at all
three corners. An input budget of 3.5 ns thus means that the sample may
change up to 3.5 ns after the clock edge reaches that register, and your
timer takes the pin's arrival from the netlist and the SPEF. The pins are
named in the files, and ``make views`` prints them. Use the files as they
are, since a budget written with ``-clock`` alone would count from the
edge at the ``clk_core`` pin, about one insertion delay earlier.

=================================== ====== ====================================== ========
Ports                               Mode   External delay                         Clock
=================================== ====== ====================================== ========
``s_axis_*``                        func   input arrives 0 to 3.5 ns after the    clk_core
                                           edge
``evt_*``                           func   output needs 4.3 ns before the next    clk_core
                                           edge
``apb_*``, ``irq``                  func   9 ns each way                          pclk
``test_mode``, ``test_scan_en``,    func   40% of the clk_core period each way:   clk_core
``test_bist_*``, chains 0 to 6             3.478 ns at 115 MHz, 3.077 ns at
                                           130 MHz
``test_scan_in[7]``,                func   8 ns (40% of the period) each way      pclk
``test_scan_out[7]``
``rst_core_n``, ``presetn``         func   none, asynchronous                     none
every port but the clocks           shift  16 ns (40% of the 40 ns period) each   clk_core
                                           way                                    or pclk
=================================== ====== ====================================== ========

The minimum delay of every budget is 0 ns. An input may change right
after the edge, and a register of yours that takes an output is assumed to
need no hold time. In shift
mode the APB ports, ``presetn``, ``irq`` and chain 7 are timed on pclk and
every other port on clk_core. ``test_bist_start`` is synchronized inside
the block like the resets, and the path from each of the three
asynchronous inputs to its first synchronizer stage is bounded to one
clk_core period.

Every input is modelled as driven by sg13g2_buf_4, and every output drives
10 fF. If your driver is weaker or the load is larger, the budgets above
shrink by the difference.

Event bus
---------

The event bus is valid-only and has no ready signal. ``evt_valid`` is high
for one clk_core cycle for each event, and ``evt_data`` holds the whole
event in that cycle only. Events can arrive in consecutive cycles, so the
demodulator must take one in every cycle. Only complete events appear on
the bus, including around a reset. A DETECT event is launched at the
eleventh clk_core edge after the edge that sampled the last header symbol
at the ``s_axis_tdata`` pins, one cycle inside the bound of 12 cycles that
the interface gives. No other event delays it, but other events can wait
behind DETECT events. The event types are listed in the Windhover-BHA
interface, section Events.

Power
-----

The block is fed only through ten TopMetal2 taps, which are centered on
its horizontal center line at x = (i + 0.5)·W/10, with W the block width
and i from 0 to 9. Taps with even i are VDD and taps with odd i are VSS.
Each tap spans at least two TopMetal1 straps of its net inside the block.
Connect every tap to the chip grid, because the grid inside the block is
designed for the current to enter at all ten.

Every tap is 10 µm wide, from y = 743.44 to 753.44 µm, and at least 150 µm long.
A tap is stretched at both ends where it would cut a TopMetal1 strap of its
own net. The shapes of the final layout are:

=== ==== ============ ====================== ========
Tap Net  Center x     x range                Length
=== ==== ============ ====================== ========
0   VDD  96.84        21.84 to 171.84        150.00
1   VSS  290.52       215.52 to 365.52       150.00
2   VDD  484.20       409.20 to 559.20       150.00
3   VSS  677.88       602.88 to 752.88       150.00
4   VDD  871.56       796.56 to 946.56       150.00
5   VSS  1,065.24     990.24 to 1,140.24     150.00
6   VDD  1,258.92     1,183.92 to 1,333.92   150.00
7   VSS  1,452.60     1,377.60 to 1,527.60   150.00
8   VDD  1,646.28     1,571.28 to 1,721.28   150.00
9   VSS  1,839.96     1,762.58 to 1,917.34   154.76
=== ==== ============ ====================== ========

Coordinates are in µm from the lower left corner of the block
(1,936.80 × 1,496.88 µm), as in the final DEF and the abstract.

The block's static IR drop target is 2% per rail at 1.25 times the power
of its power-virus workload, which is 1.6% at the workload's own power.
The chip grid down to the taps adds its own drop, so your budget for the
chip grid is the chip's allowance less this 2%. The power follows the
grade (release 2.3, runs/36_clean_signoff.rst):

======================== ============ ============
Figure                   115 MHz      130 MHz
======================== ============ ============
workload power           83.49 mW     94.21 mW
worst static drop, VSS   0.327%       0.369%
at 1.25 times the power  0.409%       0.462%
worst current density at 0.616 of the 0.696 of the
1.25 times               DC limit     DC limit
======================== ============ ============

Size the chip grid for the grade you run. The IR drop report gives the
details.

Metal fill
----------

The block's GDS holds filler cells in every free site but no metal fill,
and its DRC was run without the density rules. You must fill the block's
area together with the chip and check density at the chip level.

Test
----

======= ============= ================ ===================================
Mode    ``test_mode`` ``test_scan_en`` Use
======= ============= ================ ===================================
func    0             0                operation
shift   1             1                scan shift through eight chains
======= ============= ================ ===================================

With ``test_mode`` high both resets follow their ports, and the clock
gates are open while ``test_scan_en`` is high. Each of the eight chains
holds one clock domain and has its own ``test_scan_in`` and
``test_scan_out`` bit.

In operation, with ``test_mode`` low, every ``test_scan_out`` bit is held at
0 by a gate on ``test_mode``, from power-up on and through both resets, so
the pins neither toggle nor show an unknown value in a netlist simulation.
You can leave them unconnected or tie them into your own scan logic. Up to
release 1.2 they showed the last flop of each chain in operation and
toggled with functional data. While ``test_mode`` is high each bit shows its
chain's last flop, in the capture cycle as well, so the tester can strobe
it with ``test_scan_en`` low. Keep ``test_mode`` high for the whole test.

The memory BIST can be started from the test port without APB. Raise
``test_bist_start`` and hold it high for at least two clk_core cycles, and
keep it low for at least two clk_core cycles before the next rise. A rise
during a run is ignored. ``test_bist_done`` falls when the run starts,
unless it is still low from a core reset, and rises when the run ends.
``test_bist_fail`` then holds the run's result. With BISTCFG at its reset
value a run takes 34,816 clk_core cycles plus a few for entry and exit
(about 303 µs), and each further unit of BISTCFG adds 2,048 cycles. A pin
that is held high through a core reset starts no run, so lower it and
raise it again after the reset. The run destroys every memory's contents.

Hand-off views
--------------

======================================== ========================================================
File in build/views                      Contents
======================================== ========================================================
windhover_bha.gds                        layout with the standard cells and the ten macros merged
windhover_bha.lef                        abstract with the signal pins, the ten TopMetal2
                                         taps and obstructions on every layer it uses
windhover_bha_<corner>.lib               timing model of the functional mode, one for each
                                         of slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
windhover_bha.v                          final Verilog netlist with the scan chains stitched
windhover_bha_<corner>.spef              extracted parasitics at each corner
func_115.sdc, func_130.sdc, shift.sdc    constraints of the functional mode for each
                                         speed grade, and of scan shift
windhover_bha_spares.csv                 spare-cell map: cluster, instance, cell, kind, place
                                         and orientation of every spare cell, and the metal
                                         revision ties with their alternates
======================================== ========================================================

``make views`` writes them to ``build/views`` from the final layout. (The
views of release 1.3 came from its ECO's layout, through ``make
eco1-views`` at that release's commit.) Each SDC is the block's
constraints of its mode (``constraints/func.sdc`` behind the grade's ``set
CLK_CORE_PERIOD``, or ``constraints/shift.sdc``) with every clock
reference written out as a plain ``-clock`` and ``-reference_pin`` for the
final layout, so it needs no file of the block's flow. The rules fail if a
view is missing or empty, if a model's clock tree paths differ from the
block's own register arrivals, or if an SDC, read with the final netlist
alone, sources a file, names an object that the netlist lacks, or leaves
a port other than the clocks without a budget from a reference pin. Each Liberty model is written in a session with only its
own corner loaded, from a copy of the functional constraints without the
driving cells, so that the fast model carries fast delays. The models keep
the 5% derates in their arcs, so the top level should not derate the block
again. Their clock tree paths hold the tree without derates (see Clocks). They
leave out the bounds on the crossings between clk_core and pclk, so the
models are tighter than the block there. Each pin of the abstract lies in
a window of its layer's widest spacing (0.6 µm on Metal2 and Metal3, 5 µm
on TopMetal2). The TopMetal2 obstruction also covers the gaps between the
taps, so the top-level grid must join the taps on their own shapes. The
Hand-off views document gives the details.

Metal ECO
---------

The base layers hold 122 clusters of spare cells, one within 180 µm of
every cell of the block, and the four metal revision bits of ID[3:0] on tie
cells of their own (specification, section Spare cells and revision).
``windhover_bha_spares.csv`` lists them with their places. A fault found
after the base layers are made can then be fixed in metal alone, and you
can tell the fixed parts by their metal revision.

A metal ECO works on a copy of the final database and changes connections
only. It takes spare gates of the nearest clusters and moves their inputs
from the cluster's tie to the nets of the change, and it connects their
outputs. A spare flip-flop is already on the clk_core tree, the core reset
and a scan chain, so the change moves only its D pin and its Q loads, and
the chain stays whole. A hold miss on a new path takes a spare delay cell,
and an antenna fault a spare diode, since no cell may be added. Each
revision bit that changes moves its net's driver pin from its tie to the
tie of the other kind beside it. The touched nets are routed again, and the
sign-off compares the base layers with the released layout (cells, places
and fill). A trial of the planned first change (the DETECT interrupt,
IRQ_ST[5] and IRQ_EN[5], and metal revision 2) ran this way on the
release 2.2 layout (runs/31_eco_trial); it is not released.

Software
--------

At start-up software must:

#. Read ID, which returns 0x57480011 (base-layer revision 1, metal revision 1).
#. Write the start sequence to REF words 0 to 16.
#. Set THRESH, DETCFG, SRCHCFG and IRQ_EN.
#. Set CTRL.ENABLE and CTRL.CORR_ENABLE. Detection starts 270 symbols after
   the later of the last REF write and the rise of CORR_ENABLE.

Records are handed over by bank. On IRQ_ST.BANK_READY, clear the
interrupt bit by writing 1 to it, read RDCOUNT records from the record
window, and then write COMMAND.RELEASE. Keep this order. When the write
bank is full or a flush is pending, the release swaps the banks in the
next cycle and sets BANK_READY again, and a clear written after the
release would remove that notice. No swap can happen while the bank is
held, so the clear that comes first loses none. The next bank can be ready
as soon as 512 more dwells have closed, which at the minimum dwell of 320
symbols is 1.42 ms. A bank that is not released by then causes dropped
records, each counted in DROPS and reported by a DROP event and
IRQ_ST.DROP. Write COMMAND.FLUSH to hand over a bank that is not yet full.

To find the hopping period, write COMMAND.SEARCH_START and wait for
IRQ_ST.SEARCH_DONE. RESULT then holds the period, and the schedule window
holds its newest signatures when RESULT.FOUND is set.

A BIST run started from APB (COMMAND.BIST_START) stops logging and the
search and empties every memory. After IRQ_ST.BIST_DONE, read BISTST and
write COMMAND.CLEAR_LOST before you rely on the record and search results
again.
