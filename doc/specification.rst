Windhover-BHA specification
===========================

Windhover-BHA is the beam-hopping illumination analyzer of a satellite
carrier-monitoring receiver. It sits behind the demodulator's timing
recovery and takes one complex symbol per clk_core cycle (115 Msym/s). It
finds the dwell boundaries of a beam-hopping DVB-S2X downlink and the
superframe start sequences within the dwells, logs one 128-bit record per
dwell, and searches the sequence of dwells for the hopping period. Results
go to the demodulator on a 64-bit event bus and to software over APB.

The ports, registers, events and formats are given in the interface
document, and the signals between units in the unit interface document.
This page defines how every result is computed, closely enough to build a
bit-exact model from it. It also gives the units, clocks, resets and test
modes of the block, and derives the sizes and lengths that the interface
document quotes.

Units and data flow
-------------------

The block is one flat level, ``windhover_bha``, built from eight units. The
samples are registered at the west pins and go to the detector and the
correlator in parallel. The detector marks dwell boundaries. The correlator
finds headers and, once a dwell has closed, estimates the frequency of its
strongest peak. The logger joins both into a record and a signature, and the
search unit keeps the signatures and searches them for the hopping period.
The event unit puts the events of every unit on the event bus. The APB
interface carries register accesses into the control unit, which holds the
register map. The BIST controller tests the ten memories through their
wrappers. The signals between units are listed in Windhover-BHA unit
interfaces.

=============== ====================================================== =============
Unit            Function                                               Planned cells
=============== ====================================================== =============
u_correlator    delay line of 270 taps of 3-bit I and Q in ten         14,500
                segments of 27, reference of 540 sign bits, segment
                sums, squared magnitudes, noncoherent sum, threshold,
                peak tracking and the frequency estimator
u_search        L lanes over the signature history, schedule copy      5,600
u_detector      power, short and long averages, boundary decision,     2,000
                dwell length and mean power
u_logger        record assembly, record banks, record window           1,200
u_apb, u_bist   APB3 slave with its clock crossing, March BIST         3,500
u_ctrl,         register map, interrupt, sample counter, event         5,000
u_events        arbiter and queue, clock gate enables
=============== ====================================================== =============

The arithmetic pipeline of the correlator advances on every clk_core edge
and carries a valid bit. Only the delay line waits for ``s_axis_tvalid``,
so a gap in the input never delays a detection event.

Memories
~~~~~~~~

All ten memories are 512 words deep, so one address sequence serves them
all during BIST.

============================ =============================== ===== ============================================
Use                          Macro                           Count Contents
============================ =============================== ===== ============================================
Record bank 0, words 0 to 3  RM_IHPSG13_1P_512x32_c2_bm_bist 4     word k of records 0 to 511 in macro k
Record bank 1, words 0 to 3  RM_IHPSG13_1P_512x32_c2_bm_bist 4     the same for bank 1
Signature history            RM_IHPSG13_1P_512x16_c2_bm_bist 1     ring of 512 signatures
Schedule                     RM_IHPSG13_1P_512x16_c2_bm_bist 1     newest signatures of the winning period
============================ =============================== ===== ============================================

Every macro sits behind a wrapper that registers its inputs, and its read
data is registered at the macro. The slow-corner clock-to-DOUT of the
macros is 6.4 to 6.6 ns of the 8.695 ns period, which leaves no room for
logic after a macro pin. Address and data hold at the macro pins is 0.85 ns
at the slow corner and 0.34 ns at the fast one, so you should expect hold
buffers on every macro input.

Clocks
------

============ ========= ======== ====================================================
Clock        Frequency Period   Contents
============ ========= ======== ====================================================
``clk_core`` 115 MHz   8.695 ns every unit, about 5,500 flip-flops (planned) and the
             130 MHz   7.692 ns 20 macro clock pins (A_CLK and A_BIST_CLK); 130 MHz
                                in the speed grade of release 2.0
``pclk``     50 MHz    20 ns    the APB side of u_apb and the ``irq`` register
============ ========= ======== ====================================================

From release 2.0 on, one layout serves two speed grades: 115 MHz, for
carriers of up to 115 Msym/s, and 130 MHz, for up to 130 Msym/s. The
function at every port is the same, cycle for cycle. Each grade has a
sign-off configuration of its own (windhover_bha and windhover_bha_130),
and the functional constraints take the clk_core period from it; every
figure that follows the period follows it there (the crossing bounds of one
clk_core period and the 40% test port budget), while the I/O budgets stay
in nanoseconds.

The two clocks are asynchronous. Three kinds of signal enter a clock
domain asynchronously, each through a two-flop synchronizer:

* the request and acknowledge of the four-phase APB handshake, with the
  address, write data, direction and read data held stable while the
  request is up,
* ``irq_core`` and the core reset state, into pclk,
* ``test_bist_start``, into clk_core.

In scan shift the tester drives both clock ports at 25 MHz (40 ns).

clk_core enters at the west edge and reaches every sink through one tree.
Its insertion delay must be at most 3.0 ns and its skew at most 0.6 ns at
every corner, because the demodulator shares the clock and balances its own
tree against this figure.

Clock gating
~~~~~~~~~~~~

Clock gates are sg13g2_slgcp_1 cells in the clock_gate wrapper, one per
unit enable and per register bank. The gated units are:

==================== =========================================
Gate                 Clock runs while
==================== =========================================
correlator delay     a symbol is valid
line
correlator peak      a metric of a filled, enabled correlator
hold                 is above the dwell's held peak
search lanes         a search is running
BIST controller      a BIST run is in progress
frequency estimator  an estimate is in progress
each register bank   an APB write to that bank is in progress
each event queue     an event is written to that entry
entry
logger, closed dwell a dwell closes
logger, DROP event   a record is dropped
logger, signature    a peak summary arrives
logger, record read  read data leaves the record banks
detector, averages   a symbol is valid or ENABLE is low
detector, count      a symbol is valid, a boundary is found or
                     ENABLE is low
detector, symbol     a symbol is valid
detector, start      a dwell opens or closes
detector, boundary   a boundary is found
each signature FIFO  a signature is written to that entry
entry
search, window       window read data returns
search, steps        a pass is set up
search, pass         a pass is set up or steps
search, copy         a copy starts or steps
search, qualify      the lanes are evaluated
search, winner       the winner's figures are taken
register map, decode an access is decoded
register map, answer an access is decoded, reads the reference
                     store or waits for a window read
APB read data (pclk) the slave is idle or read data returns
REF word per segment an APB write to that word is in progress
==================== =========================================

The test enable of every gate is ``test_scan_en``, so every gated flip-flop
shifts in scan.

Dwell detection
---------------

Arithmetic
~~~~~~~~~~

For every symbol (I, Q as 8-bit signed values) the detector forms the power
``p = I² + Q²`` (0 to 32,768). Two leaky averages follow it, both updated
only on valid symbols, with ``>>>`` an arithmetic shift that rounds toward
minus infinity:

* the short average ``S`` (power × 16, 20 bits):
  ``S ← S + ((16·p − S) >>> 4)``
* the long average ``G`` (power × 256, 24 bits):
  ``G ← G + ((256·p − G) >>> 8)``

Both start at 0 when ENABLE rises. With ``s = 16·S`` (the short average on
the long average's scale) and ``k`` the DETCFG shift (0 taken as 1), a
boundary is marked at a symbol when, after the update of that symbol,

* the dwell in progress has at least 320 symbols (the minimum dwell, with
  that symbol not counted), and
* ``s > G + (G >> k)`` or ``s < G − (G >> k)``.

The symbol at which the boundary is marked is the first symbol of the new
dwell, and its timestamp is ``bnd_time``. For the first 192 symbols of every
dwell, the symbol that opens it included, the long average follows the
short one: ``G ← s`` after the update. This lets the long average settle at
the new level instead of trailing the step, which would mark a second
boundary one minimum dwell later.

Dwells
~~~~~~

The first dwell opens at the first valid symbol after ENABLE rises. Each
marked boundary closes the dwell in progress and opens the next. The closed
dwell's fields are its start timestamp, its length (the number of symbols
from its first symbol up to but not including the boundary symbol, 24 bits,
saturating) and its mean power, the 12-bit floating value of ``G >> 8`` as
it stood before the update of the boundary symbol. The DWELL event carries
the floating value of ``S >> 4`` after the update of the boundary symbol.

Minimum dwell
~~~~~~~~~~~~~

No boundary is marked within 320 symbols of the last one. The figure is
chosen to cover each of the following needs.

==================================================================== ===========
Need                                                                 Length
==================================================================== ===========
start sequence, first symbol to last                                 270 symbols
short average covering 95% of a power step (three time constants)    48 symbols
header that starts while the short average is still moving           318 symbols
(sum of the two)
follow phase of the long average                                     192 symbols
frequency estimate of the closed dwell's peak                        200 cycles
==================================================================== ===========

A dwell must hold the whole start sequence, because its peak is the metric
of the last header symbol. When the beam ramps in, the boundary can be
marked before the header begins, by up to the time that the short average
takes to cover the step. A dwell of 320 symbols still holds a header that
starts within its first 50 symbols.

The follow phase ends inside the same 320 symbols. After 192 symbols the
short average is within 0.001% of a step (15/16 to the power 192), and the
long average starts from that level. A follow phase of 64 symbols leaves
1.6% of the step, which is enough to mark a second boundary 320 symbols
after a falling step of 21 dB (32,768 to 256) at the reset threshold.

The frequency estimate of a closed dwell takes at most 200 cycles, and the
record is written only after it. Every symbol takes at least one cycle, so
the next dwell cannot close before the estimate has finished. One working
set for the copied peak is therefore enough.

Correlator
----------

Quantizer and delay line
~~~~~~~~~~~~~~~~~~~~~~~~

Each valid symbol is quantized to 3 bits per part by keeping bits [7:5] of
I and Q (two's complement, -4 to 3), and enters the delay line of 270
symbols. Invalid cycles leave the delay line unchanged.

Metric
~~~~~~

With the latest symbol as ``x[269]`` and the one 269 symbols earlier as
``x[0]``, and the reference symbol ``c[n] = ci + j·cq`` with ``ci, cq = ±1``
from REF, segment ``k`` (0 to 9) forms the coherent sum

``z[k] = Σ x[n]·conj(c[n])`` for n = 27k to 27k + 26,

so that ``Re z[k] = Σ (xi·ci + xq·cq)`` and ``Im z[k] = Σ (xq·ci − xi·cq)``
(each within ±216). The metric is ``M = Σ (Re z[k]² + Im z[k]²)``, 20 bits.

Detection
~~~~~~~~~

The correlator is filled once 270 valid symbols have entered since the last
core reset, the last rise of CORR_ENABLE, or the last REF write. A DETECT
event is sent for a symbol with timestamp ``t`` and metric ``M`` when the
correlator is enabled and filled, ``M > THRESH``, and either no DETECT event
was sent for any of the symbols ``t − 269`` to ``t − 1``, or ``M`` is larger
than the metric of the last one that was. The event is launched on
``evt_valid`` at the eleventh clk_core edge after the edge that registers
symbol ``t`` at the west pins.

THRESH and CORR_ENABLE are applied at the threshold compare, edge 9 of the
latency table below. A new value therefore also decides the symbols that
are in edges 1 to 8 at the clk_core edge at which it takes effect, up to
eight symbols registered before it. A REF write clears the qualification of
the symbols in edges 1 to 8 at the edge that stores the word, since their
sums would mix two references, and restarts the fill count.

Peak and frequency
~~~~~~~~~~~~~~~~~~

Within each dwell the correlator keeps the largest metric (the first one on
a tie) among the symbols whose metric was computed while it was enabled and
filled, with that symbol's timestamp and its ten values ``z[k]``. The peak
tracker applies CORR_ENABLE at edge 8 of the latency table, one edge ahead
of the compare, so a change decides the symbols in edges 1 to 7. For the
same reason it has already taken the symbol that is in edge 8 when a REF
word is stored, so a REF write discards the symbols in edges 1 to 7 from
the peak. When the dwell closes, these are copied to a working set, the next dwell starts from
an empty peak, and the frequency of the copy is estimated:

``w = Σ z[k]·conj(z[k−1])`` for k = 1 to 9,

``peak_freq = round(angle(w) · 32768 / π)`` modulo 2\ :sup:`16`, a signed
16-bit value, with ``peak_freq = 0`` for ``w = 0``. An angle of π (32,768)
therefore reads as 0x8000. The hardware computes the products on one real
multiplier and the angle with a shift-and-add CORDIC, and must be within
±4 of the exact value, a tolerance that wraps modulo 2\ :sup:`16` too.
The record then takes the metric, the index ``peak_time − dwell_start``
(saturating at 24 bits) and the frequency. A dwell without a peak has
metric 0, index 0 and frequency 0, and its header flag is set only if a
DETECT event was sent for one of its symbols.

Detection latency
~~~~~~~~~~~~~~~~~

A DETECT event must leave within 12 cycles of the edge that samples the
last header symbol. The pipeline uses 11, which leaves one cycle spare.

====== ====================================================
Edge   Stage
====== ====================================================
0      input register at the west pins
1      quantized symbol enters tap 0
2 to 4 tap signs and segment adder trees, ``z[k]`` registered
5      ``Re z[k]²`` and ``Im z[k]²``
6      ``|z[k]|²``
7, 8   noncoherent sum of the ten segments
9      threshold compare and DETECT decision (``det_valid``)
10     detection slot of the event arbiter
11     ``evt_valid`` and ``evt_data`` registers
====== ====================================================

The detection slot always wins the bus, so no queued event can add to this
latency.

Period search
-------------

History
~~~~~~~

Every closed dwell writes its signature into a ring of 512 slots in the
signature memory. ``wp`` is the slot of the next write and ``N`` the number
of valid entries (up to 512). The entry of age ``a`` (0 the newest) is in
slot ``(wp − 1 − a) mod 512``. ``wp`` is 0 after a core reset and after a
BIST run, so the first signature goes to slot 0.

Pairs and lanes
~~~~~~~~~~~~~~~

A search latches ``wp`` and ``N`` at its start. Let ``w`` be the number of
signatures written to the ring since then, and ``o = max(0, N + w − 512)``
the number of the oldest entries that those writes have overwritten. For a
period ``P`` the pair of ages ``(a, a + P)`` counts when ``a + P < N − o``.
It is a mismatch when the two signatures differ in any bit. Lag 512 has no
pairs.

The search runs 512/L passes. Pass ``i`` scores the L periods
``P = 1 + i·L`` to ``(i + 1)·L``, one per lane, and ``o`` is taken as it
stands at the start of each pass, since signatures are written only between
passes.

Result
~~~~~~

The result is the smallest period whose pair count is at least MIN_PAIRS
(0 taken as 1) and whose mismatch count is at most TOLERANCE. The
signatures of ages ``P − 1`` down to 0 (relative to the latched ``wp``) are
copied to schedule slots 0 to ``P − 1``, and a PERIOD event is sent with the
period, its mismatches and its pairs. Without a qualifying period the
schedule is left invalid and a NO_PERIOD event is sent.

Signature FIFO
~~~~~~~~~~~~~~

The signature memory is single-ported and a search reads it in every cycle
of a pass. A pass with first lag ``P0`` over ``V = N − o`` valid entries
walks the ages from ``V − 1 − P0`` down to 0 and reads two entries per age,
so it takes ``2·(V − P0) + 8`` cycles: one of set-up, three of read
latency, three of evaluation and at least one between passes. The walk
starts with every lane cleared, so it needs no fill cycles. The longest
pass is 1,030 cycles (V = 512, P0 = 1). Signatures that arrive during a
pass wait in a FIFO of flip-flops and are written to the ring between
passes.

A signature follows its dwell's boundary by up to 200 cycles (the frequency
estimate), and boundaries are at least 320 cycles apart. At most
``ceil((pass + 200) / 320)`` signatures, 4 at 1,030 cycles, can therefore
arrive during one pass. One more entry covers a signature that arrives
while the FIFO drains between passes, so the FIFO holds
``ceil(pass / 320) + 1`` = 5 entries. The two bounds agree for every pass
length from 961 to 1,080 cycles.

Search time
~~~~~~~~~~~

The lane count L is set after the first full synthesis, as the power of two
from 16 to 64 that brings the block nearest the planned 32,000 cells. The
synthesis gave 38,364 cells at L = 16, 40,164 at L = 32 and 43,920 at
L = 64, so L = 16.

================================== ==========================================
Item                               Cycles at L = 16
================================== ==========================================
passes                             at most 512 / L = 32
pass length                        ``2·(V − P0) + 8``, at most 1,030
FIFO drain between passes          at most 5 per pass
schedule copy after the last pass  at most 512 plus the memory latency
whole search                       at most about 17,700 (154 µs)
================================== ==========================================

Pass ``i`` starts at lag ``P0 = 1 + 16·i``, so the passes shorten by 32
cycles each, and their sum over 32 passes at V = 512 is 17,088
cycles. The search ends after the first pass that holds a qualifying
period, or as soon as no longer lag can have a pair. A read of the
signature or schedule window waits for at most one pass, 1,030 cycles
(9.0 µs).

Event queue
-----------

DETECT events take the bus directly. Every other event waits in a queue of
eight entries, which sends one entry in each cycle that carries no DETECT
event. The queued sources and their worst rates are:

============= ========================================================
Event         Worst rate
============= ========================================================
DWELL         one per 320 symbols (the minimum dwell)
DROP          one per closed dwell, up to 200 cycles after its boundary
PERIOD or     one per search, at least several hundred cycles apart
NO_PERIOD
OVERFLOW      one after each loss, when the queue has room again
============= ========================================================

Under the DETECT rule every event sent within 270 symbols of an earlier one
has a larger metric. A run of DETECT events in consecutive cycles is
therefore a strictly rising run of metrics. The queue gets no slot during
such a run, so it must hold every event that arrives while the run lasts.

In a run of B cycles at most ``ceil(B / 320)`` DWELL events arrive, at most
``ceil((B + 200) / 320)`` DROP events, and at most one PERIOD or NO_PERIOD
event, because searches are far longer than any run. Starting from an
empty queue, the eight entries hold every arrival for runs of up to
960 cycles (3 + 4 + 1 events), which is three minimum dwells. The strictly
metric of one header rises only while the header enters the delay line,
which takes 270 symbols, so one header leaves a margin of more than three
to one.

A longer run, or a run that starts while the queue is still full, loses
events. Every lost event is counted in EVTLOST, and an OVERFLOW event with
the number lost since the previous OVERFLOW event is queued as soon as an
entry is free. The queue drains at one entry per free cycle, so it is empty
eight free cycles after a run ends.

Power virus
-----------

The testbench's workload run (``+test=workload``) is the power virus under
which the drop and the grid's current density are signed off. It keeps the
frame of the release 2.0 workload: a sample in every cycle, minimum dwells
of 320 symbols with the level changed 32 symbols before each mark, a
qualified peak, a frequency estimate and a record in every dwell, a bank
swap per dwell with the records read back at the bus rate, and searches
over the full history of 512 signatures, back to back, with no period
qualifying. The power window opens at the setup phase of the first search
after the history fill and closes at the result of the third. The next
search starts as soon as the result of the last one is seen, so about 20
cycles between searches run no search, against about 200 in release 2.0.

The release 2.0 workload stays in the testbench as the run ``steady``.
``+stimulus=release20`` gives it under the name of the workload run, and
``+stimulus=random`` gives the virus's levels and lead with random signs and
a random reference. Both serve comparisons only.

Stimulus
~~~~~~~~

Each dwell has a level: a quantizer complement pair for I (classes ``p``
and ``−p − 1``, with ``p`` from 0 to 3), one for Q, and whether Q alternates
with I or against it. On one edge a part carries ``32·p + u``, with ``u``
drawn from 0 to 31, and on the next the complement of such a value, so all
three quantized bits of both parts change in every cycle and the low bits
move the detector's squares. The levels are drawn at random from the 32
combinations before the run, with the mean power of each at least twice or
at most half that of the one before. The short average then crosses the
reset margin of ``G >> 2`` well within the 32 symbols of lead, and every
dwell closes at its mark. Over the run all eight classes are used, and the
mean powers of the levels span 683 to 25,259.

The reference gives every segment the parts (0, 0) and (1, 1) in turn from
its first tap, so each segment holds 13 negative I parts and 13 negative Q
parts:

======== ============================================================================================
REF      Words 0 to 16, hexadecimal
======== ============================================================================================
virus    CCCCCCCC 330CCCCC 33333333 CCCCC333 CCCCCCCC 33333330 CC333333 CCCCCCCC 33330CCC 33333333
         CCCCCCC3 30CCCCCC 33333333 CCCC3333 CCCCCCCC 3333330C 03333333
======== ============================================================================================

Stages
~~~~~~

The derivation follows the RTL's registers. When every tap changes to its
complement, each picked part ``x`` becomes ``−x − 1``, so a segment's sums
move from ``S`` to ``S' = 2·N_S − 27 − S`` and from ``T`` to
``T' = 2·N_T − 27 − T``, with ``N_S`` and ``N_T`` the segment's negative I
and Q parts. With 13 of each, ``S'`` is the bitwise complement of ``S`` and
every bit of both sums changes on every edge. Any other count adds
``2·(N − 13)`` to the complement, which changes the magnitude from edge to
edge by ``|2·N − 27|`` but takes away toggles of the low bits, and of the sign
bit while ``|S|`` is small. The reference of release 2.0 holds 14 negative
parts in the odd segments, which cost one bit in eight there. Since the sums
carry the adder trees, the largest combinational load of the block, the
virus keeps 13 in every segment and moves the magnitudes by its levels
instead. Because every reference symbol has equal parts, ``S`` takes the Q
samples and ``T`` the I samples, and ``|S|`` runs from 13 to 95 as the Q pair
goes from 0 to 3. Every new level enters the delay line one tap per edge,
in 270 of the 320 edges of a dwell, so in that time the sums, the powers
and the metric of the segment it crosses change on every edge.

In the steady state of one level, ``P' − P = 2·(S + T + 1)`` for each
segment's power ``P = S² + T²``. Its bit 0 never changes, and its other bits
change by far less than its value, which holds ``power[k]`` near a third of
its bits per edge whatever the reference. A reference offset would raise it
only by taking more from the sums. What the virus adds there is the range:
``power[k]`` runs from 338 to 18,050 of its 23,328 and the metric from 6,760
to 361,000 of its 466,560 over the levels, where release 2.0 held them at
338 to 392 and at 7,300.

The table gives each register group's toggles per bit per clk_core cycle:
the highest rate that the group's function allows, the rate of the release
2.0 workload, and the rate of the virus. The last two were measured in the
power windows of the 130 MHz grade (runs/27_virus_stimuli).

========================= ================================ ===== ======= ====== =====
Group                     Registers                        Bits  Highest 2.0    Virus
========================= ================================ ===== ======= ====== =====
delay line                ``tap_i``, ``tap_q``             1,620 1       1.000  0.999
segment sums              ``sum_s``, ``sum_t``             160   1       0.938  0.979
sum copies                ``late_s``, ``late_t``           160   1       0.938  0.979
segment powers            ``power[k]``                     150   0.93    0.333  0.280
metric                    ``metric``                       20    0.90    0      0.232
peak hold metric          ``held_metric``                  20    0.6     0      0.087
peak hold sums            ``held_s``, ``held_t``           160   1       0      0.295
frequency working set     ``work_s``, ``work_t``           160   0.003   0      0.002
frequency multiplier      ``product``                      16    0.11    0.002  0.065
frequency angle steps     ``x``, ``y``, ``angle``          63    0.11    0.044  0.037
detector squares          ``i_square``, ``q_square``       30    1       0.279  0.330
detector short average    ``short_average``                20    1       0.184  0.332
detector long average     ``long_average``                 24    1       0.182  0.281
========================= ================================ ===== ======= ====== =====

The highest rates follow from each group's function. The delay line shifts
once per symbol. A segment power keeps bit 0 when its sums are complemented
and the metric holds its bits 0 and 19 at zero. The peak hold loads only on
a new maximum within a dwell, and an 18-bit value that rises on every one
of 320 edges changes its upper bits at most a few times, which leaves
about 0.6, while the held sums can take a new value at every load. The
working set loads once per dwell (1/320), the multiplier forms 36 products
per dwell, and the angle steps take at most about 20 normalization and 16
rotation cycles per dwell. The detector's registers take a new value for
every symbol.

The virus raises the arithmetic behind the sums above release 2.0 in every
group but two. ``power[k]`` stays near its steady-state rate, as derived
above. The angle steps move as little as in release 2.0, because they run
for the same number of cycles per dwell and only their values change. The
sums' rate is above that of release 2.0, and the delay line loses at most
one toggle per bit and dwell to the level changes.

Floors
~~~~~~

``make window-activity`` fails where a group falls below its floor. The
floor of the delay line is 0.99, the rate at which a bit may miss three
toggles per dwell, and 95% of its bits must reach it. The sums and their
copies must keep 0.9, within a tenth of their highest rate. Every other
floor is 80% of the virus's rate in the table, rounded down, because
another draw of the levels moves these rates. The workload of release 2.0
falls below seven of the floors.

Number formats
--------------

Widths
~~~~~~

The widths below follow from the input format and the definitions above.
Each product ``x[n]·conj(c[n])`` has a magnitude of at most 8, so
``|z[k]|`` is at most 216.

=============================== ======== ==================================
Quantity                        Width    Range
=============================== ======== ==================================
power ``p``                     16 bits  0 to 32,768
short average ``S``             20 bits  0 to 524,288
long average ``G``              24 bits  0 to 8,388,608
``Re z[k]``, ``Im z[k]``        9 bits   -216 to 216, signed
``Re z[k]² + Im z[k]²``         16 bits  0 to 46,656
metric ``M``                    20 bits  0 to 466,560
``Re w``, ``Im w``              20 bits  -419,904 to 419,904, signed
``peak_freq``                   16 bits  signed fraction of π
timestamps                      40 bits  wrap after 2\ :sup:`40` symbols
length, peak index              24 bits  saturating
mean power, metric in a record  12 bits  floating, see below
=============================== ======== ==================================

The squared segment magnitude is bounded by 216² although each square alone
could reach that value, so the adder of the two needs no carry bit.

Floating format
~~~~~~~~~~~~~~~

Mean power and metric are stored as 12-bit floating values, defined in the
Windhover-BHA interface, section Floating format. The exponent is the smallest shift
that brings the value below 256, and the mantissa is truncated.

============ ===== ===== ====== ==============
Value        e     m     Code   Read back
============ ===== ===== ====== ==============
200          0     200   0x0C8  200
256          1     128   0x180  256
1,000        2     250   0x2FA  1,000
32,768       8     128   0x880  32,768
466,560      11    227   0xBE3  464,896
2\ :sup:`23` 15    255   0xFFF  8,355,840
============ ===== ===== ====== ==============

The largest metric (466,560) and the largest power (32,768) are both well
below 2\ :sup:`23`, so neither saturates. Only a dwell length of
2\ :sup:`23` symbols or more reads back as 0xFFF in the signature. A
truncated value is low by less than 1/128 of itself (0.8%).

Memory BIST
-----------

All ten memories are tested together, since all are 512 words deep. For
each data background ``D`` of 0x00000000, 0x55555555, 0x33333333,
0x0F0F0F0F, 0x00FF00FF and 0x0000FFFF (the 16-bit memories use bits
[15:0]), the controller runs March C-:

``⇕(w D); ⇑(r D, w ~D); ⇑(r ~D, w D); ⇓(r D, w ~D); ⇓(r ~D, w D); ⇕(r D)``

with ⇑ from address 0 to 511 and ⇓ from 511 to 0. A retention test follows:
``⇑(w 0x00000000)``, a pause, ``⇑(r 0x00000000, w 0xFFFFFFFF)``, a pause,
``⇑(r 0xFFFFFFFF)``. Each pause is BISTCFG × 1,024 cycles, with BISTCFG as
it stands when the pause starts.

The six March C- elements are called M0 to M5 below, in the order written
above. Each element applies its operations at one address before it moves
to the next, and every operation takes one clk_core cycle, so the test
runs at speed through the macros' own BIST port (A_BIST_CLK is on the
clk_core leaf of A_CLK).

Run length
~~~~~~~~~~

A background takes 10 × 512 operations and the retention test 4 × 512
plus two pauses. With the reset value of BISTCFG (one unit of 1,024 cycles)
a run takes 6 × 5,120 + 2,048 + 2,048 = 34,816 cycles, about 303 µs, plus
a few cycles for entry and exit. This figure is planned and assumes one
operation per cycle.

Entry and exit
~~~~~~~~~~~~~~

The macros forbid any access in the cycle before and the cycle after
A_BIST_EN changes. The controller therefore enters and leaves the test in
this order:

#. Raise ``bist_stop``. The logger and the search unit issue no new access,
   a running search is abandoned, and reads of the memory windows answer
   with ``apb_pslverr``. The logger drops every record and sends no
   signature, so the signature FIFO takes at most the one signature that
   is already on its way.
#. Wait until every ``busy`` (the registered A_MEN) has been low for one
   cycle.
#. Raise ``bist_en`` (A_BIST_EN), then leave one idle cycle.
#. Run March C- for the six backgrounds, then the retention test.
#. Wait for the compare of the last read, then leave one idle cycle.
#. Lower ``bist_en``, then leave one idle cycle.
#. Pulse ``bist_clear`` with ``bist_stop`` still high, and lower
   ``bist_stop`` on the next edge. Both banks, the signature FIFO and the
   signature history are empty, the schedule is invalid, and
   STATUS.CONTENTS_LOST is set. Because ``bist_stop`` is still high in the
   cycle in which ``bist_clear`` empties the units, a record that completes
   in that cycle is dropped like every record that completed during the run
   (Windhover-BHA interface, section Memory BIST), and no access or FIFO
   write can land in a unit that is being cleared.

On the edge that raises ``bist_clear``, the results are latched in BISTST,
``test_bist_done`` rises, ``test_bist_fail`` shows whether any macro
failed, and IRQ_ST.BIST_DONE is set. FIRST_ADDR and FIRST_MACRO hold the
first failing compare in time. If several macros fail in that cycle, the
lowest macro index is kept.

Backgrounds
~~~~~~~~~~~

A fault between two bits of one word can only show when the two bits hold
different values. Solid and checkerboard backgrounds alone never give two
bits an even distance apart different values (240 of the 496 bit pairs of a
32-bit word). In background ``b`` of the five patterned ones, bit ``i`` is
the inverse of bit ``b`` of the index ``i`` (0x55555555 for ``b`` = 0, up to
0x0000FFFF for ``b`` = 4). Two different bit indices differ in at least one
of their five index bits, so every pair of bits takes different values in
at least one background. The 16-bit memories need only the first four
patterned backgrounds for the same result, and their fifth is the inverse
of the solid one.

Fault coverage
~~~~~~~~~~~~~~

The table gives, for each fault model, the element and background that
detect it. The memory fault models are those of Fault Modeling and ATPG
Basics, section 2, part 2 (memory fault models). Bridging and delay faults
follow Fault Models and Failure Mechanisms, sections 3.3 and 3.4.

=============================== =============================================== ================== ==================================
Fault model                     Detected by                                     Background         Reference
=============================== =============================================== ================== ==================================
stuck-at                        M1 reads every cell as D and M2 as ~D, so       any, first solid   Fault Modeling and ATPG Basics,
                                every bit is read both as 0 and as 1                               section 2, part 2, item 1
transition                      M1 writes ~D and M2 reads it (0 to 1 for a bit  any, first solid   same, item 2
                                of D at 0). M2 writes D and M3 reads it
                                (1 to 0)
coupling, inversion and         M1 to M4. Each element changes an aggressor     all six            same, item 3
idempotent, between words       before it reads the victim, in both address
                                orders and both directions of change
coupling, state, between words  M1 to M5 read every victim with the aggressor   all six            same, item 3
                                in both states
coupling within one word        every element, in each background in which the  the five           same, item 3
                                two bits differ                                 patterned ones
address decoder                 M1 and M2 in ascending order and M3 and M4 in   any, first solid   same, item 5
                                descending order, each reading x and writing ~x
data retention                  retention test, a pause after all 0 and a pause 0x00000000, then   same, item 6
                                after all 1                                     0xFFFFFFFF
bridging between bits of one    every read, in each background in which the     the five           Fault Models and Failure
word (wired AND or wired OR)    two bits are driven to opposite values          patterned ones     Mechanisms, section 3.3
delay faults                    every element at 115 MHz. M1 to M4 read and     all six            Fault Models and Failure
                                then write one address in consecutive cycles,                      Mechanisms, section 3.4
                                and the read data is registered at the macro
                                within the functional clock period
=============================== =============================================== ================== ==================================

Neighbourhood pattern sensitive faults (item 4 of the same part) are not
targeted. March C- does not cover them in general, and the macros' row and
column order is not used by the controller.

Resets
------

Each reset port is sampled by a synchronizer in its own domain. The effect
of a reset of one domain alone, and of a transfer that a reset cuts, is
given in the Windhover-BHA interface, section Resets. This section derives
the minimum lengths quoted there.

Core reset
~~~~~~~~~~

``rst_core_n`` passes the two flip-flops of core_reset on both assertion
and release. ``early_rst_n`` is their output and clears the event registers
synchronously. ``core_rst_n`` follows one edge later and resets the rest
of the core asynchronously, so the event bus is idle before any register
that feeds it changes. ``core_rst_n`` is therefore a copy of the port pulse,
three edges late and up to one cycle shorter, because the port is sampled.

The pclk side must see the core in reset and drop a pending request before
the core leaves reset. Otherwise the core would take an old request for a
new one. The pclk side needs three pclk edges for this: the first samples
the core reset state, the second is the second synchronizer stage, and the
third registers the dropped request.

====================================================== ================== ==================
Step                                                   115 MHz (8.695 ns) 130 MHz (7.692 ns)
====================================================== ================== ==================
pclk side samples the core reset, two stages, drops    3 pclk = 60 ns     3 pclk = 60 ns
its request
the same in clk_core cycles, rounded up                7 clk_core         8 clk_core
                                                       = 60.9 ns          = 61.5 ns
sampling of the port pulse by the core synchronizer    1 clk_core         1 clk_core
minimum length of ``rst_core_n``                       8 clk_core and     9 clk_core and
                                                       3 pclk             3 pclk
====================================================== ================== ==================

The request synchronizer in the core is reset with the core. After the
release it needs two more clk_core edges to pass a request, which gives
the dropped request another 17 ns of margin at 115 MHz and 15.4 ns at
130 MHz. Both figures must be met. At 115 MHz the eight clk_core cycles
(69.6 ns) are the longer, and at 130 MHz the nine (69.2 ns).

The testbench of release 1.3, held for release 2.0, applies its shortest
core reset as 8 clk_core edges and 3 pclk edges at either period, which at
130 MHz is 61.5 ns, one cycle under the derived minimum. Its runs pass at
7.692 ns: the two-edge margin of the request synchronizer covers the cycle
that the derivation adds for the sampling of the port pulse.

APB reset
~~~~~~~~~

``presetn`` is asserted asynchronously in the APB interface and released
after two pclk edges. It clears the request, so the core sees the request
fall after two clk_core stages. The core then drops an access that is
still waiting (a window read held off by a search pass), or it finishes an
access that it has already started and lowers the acknowledge.

====================================================== ==================
Step                                                   Length
====================================================== ==================
core samples the falling request, two stages, drops    3 clk_core
or finishes the access
pclk side synchronizers of the acknowledge and the     3 pclk
core reset state show the core's present levels
minimum length of ``presetn``                          3 pclk and
                                                       3 clk_core
====================================================== ==================

These pclk synchronizers must keep sampling while ``presetn`` is low. After
the release ``apb_pready`` stays low for a new transfer until the
synchronized acknowledge is low. A new transfer is therefore never answered
by an old one.

Test modes and scan
-------------------

======= ============= ================ =======================================
Mode    ``test_mode`` ``test_scan_en`` Clocks
======= ============= ================ =======================================
func    0             0                clk_core 115 or 130 MHz, pclk 50 MHz
shift   1             1                both 25 MHz (40 ns) from the tester
======= ============= ================ =======================================

With ``test_mode`` high both resets follow their ports directly, which
gives the tester control of every flip-flop. ``test_mode`` and
``test_scan_en`` are static within each mode and are set by case analysis
in timing.

The block has full scan in eight chains, with one scan input and one scan
output per chain on the north edge. Every chain holds flip-flops of one
clock domain only, and no chain ends on the first stage of a synchronizer.
Flip-flops are replaced by scan flip-flops after the floorplan and are
stitched by location after the first global placement. Seven chains hold
the 7,169 clk_core flip-flops and the 248 spare flip-flops (1,059 or 1,060
each), and one holds the 93 pclk flip-flops, so a full load takes 1,060
shift cycles (42.4 µs at 25 MHz).
Within a chain the flip-flops behind each clock gate come first, so that
the one step from a gated branch to a free one goes from a late launch to
an early capture. The scan document gives the swap, the stitching rules and
the shift simulation.

Floorplan
---------

The floorplan is fixed at RTL freeze, from the synthesized area with every
flip-flop counted as its scan flip-flop, because the flip-flops become scan
flip-flops only after the floorplan. The floorplan and power grid document
gives the macro rows, pins, grid and placement.

==================================================== ==========================
Step                                                 Value
==================================================== ==========================
cell area as synthesized (16 lanes)                  632,850 µm²
with the 7,262 flip-flops counted as scan flip-flops 738,259 µm²
macros (8 of 416.64 × 191.34, 2 of 236.8 × 191.34)   728,378 µm²
cells and macros                                     1,466,637 µm²
core at 52%                                          2,820,456 µm²
core width × height at 1.3 : 1                       1,914.8 × 1,473.0 µm
on whole sites and rows (3,993 sites, 390 rows)      1,916.64 × 1,474.20 µm
core area                                            2,825,511 µm²
die (10.08 µm margin at the sides, 11.34 µm at the   1,936.80 × 1,496.88 µm
top and bottom)
die area                                             2,899,157 µm²
starting utilization                                 51.91%
==================================================== ==========================

These are the figures of release 1.1, whose area recovery took the
synthesized cell area from 668,296 to 632,850 µm² with the same 7,262
flip-flops (runs/14_clean_signoff.rst). Release 1.0 had a core of
1,936.32 × 1,489.32 µm and a die of 1,956.48 × 1,512.00 µm
(2,958,198 µm²), which is the die-area goal of the limits. The rounding
to whole rows leaves the starting utilization 0.09 points under 52%.

The plan's estimate was a core of about 1,850 × 1,423 µm for 5,500
flip-flops and 32,000 cells. The block has 7,262 flip-flops and 34,934
standard cells, so the core is 3.6% wider and taller. The outline is
accepted because the north row of three macros (1,329.9 µm with its
channels) and a pin window of at least 400 µm still fit: the window is
566.7 µm.

Spare cells and revision
------------------------

From release 2.2 on, the base layers carry spare cells and a revision
that metal can change, so that a fault found after the base layers are made
can be fixed with new metal masks alone. The spare cells change nothing in
the function.

Clusters
~~~~~~~~

Spare cells stand in clusters. A metal-only change can use only cells that
are already placed, so each cluster holds flip-flops and gates for new
logic, and a delay cell and an antenna diode for the hold and antenna
repairs that a new net may need.

================= ======================== ===== ======== =====================================
Kind              Cell                     Grid  u_ctrl   Use
================= ======================== ===== ======== =====================================
flip-flop         sg13g2_sdfrbp_1          2     4        a register with reset, already
                                                          clocked, reset and scanned
NAND2, NOR2       sg13g2_nand2_1, nor2_1   2, 2  6, 2     logic of either polarity
INV               sg13g2_inv_1             2     4
AOI21, OAI21      sg13g2_a21oi_1, o21ai_1  1, 1  2, 2     set, clear and enable terms
MUX2              sg13g2_mux2_1            1     6        a load enable
XOR2              sg13g2_xor2_1            1     1        a compare or a polarity change
AND2, OR2         sg13g2_and2_1, or2_1     1, 1  6, 6     read-data and interrupt terms
BUF_4             sg13g2_buf_4             1     1        a long new net or a fanout
delay cell        sg13g2_dlygate4sd3_1     1     4        hold repair of a new path
antenna diode     sg13g2_antennanp         1     3        antenna repair of a new net
tie               sg13g2_tielo             4     11       the inputs, at most 8 pins each
================= ======================== ===== ======== =====================================

A grid cluster holds 21 cells in about 312 µm², a u_ctrl cluster 58. The
ties follow the Liberty fanout limit of 8.

Reach and grid pitch
~~~~~~~~~~~~~~~~~~~~

A change that puts a spare gate into a path adds the gate and two wires, to
the cluster and back. At the slow corner a spare sg13g2_nand2_1 takes
0.22 ns with a short load and 4.4 ps more for each fF, which is 0.76 ps for
each µm of wire at 0.173 fF/µm. If such a change may spend 0.5 ns of a
path's slack at 7.692 ns, the gate leaves (0.5 − 0.22) ns / 0.76 ps/µm, about
370 µm of wire, half of it each way, so a spare of each kind must lie
within 180 µm of every cell of the design. That is the reach.

On a square grid of pitch p, no point is farther than p from the nearest
grid point (p/2 in x and in y), and a cluster's cells spread about 25 µm
around its point. A pitch of 140 µm keeps the nearest spare of each kind
within about 165 µm in the open. The grid starts half a pitch from the core
edges (14 columns and 11 rows). Points in a macro, its halo or the
30 µm band along the west and north core edges get no cluster, since the
pins, their buffers and the scan output gates stand in that band. Clusters
are then added where a point of the rows, sampled every 15 µm, still lies
farther than 140 µm from every cluster, which is mostly in the channels
between macros and along the south and east edges.

Each cluster takes the rows within 20 µm of its grid point and 22.5 µm on
either side of it. Its cells stand in the gaps between the TopMetal1 strap
zones (a strap and 1.2 µm on each side), where the via stacks leave Metal2
and Metal4 free, so the grid's phase follows the straps cluster by
cluster. East of x = 1,229 µm the gaps are 22.6 µm wide and a whole
cluster fits them. West of it the straps are doubled and the gaps are
7.6 µm wide, narrower than a flip-flop (18.24 µm), so there the gates and
ties stand in the gaps and each flip-flop spans one zone. Spare cells count
in the cell density under the straps, which placement caps at 38%.

.. image:: spare_map.png
   :width: 70%

The map shows the clusters of release 2.3 (red, cells drawn larger than
they are), the revision ties (green) and the macros, north up. It is drawn
from the final DEF by ``scripts/spare_picture.py``.

Connections
~~~~~~~~~~~

A spare gate's inputs are held by a tie of its own cluster, never a
functional tie, and its output is open, so it draws no current but leakage.
The antenna diode's pin is open. A spare flip-flop is a sink like any other
scan flip-flop, so one that a change takes is already clocked, reset and
scanned.

======== ==============================================================
Pin      Connection
======== ==============================================================
D        the cluster's tie
CLK      clk_core, before the clock tree is built
SCE      ``test_scan_en``, before the planned trees
SCD, Q   scan stitching, in clk_core's chains
RESET_B  the core reset, before the planned reset tree
Q_N      open
======== ==============================================================

The spare and revision cells and the nets of the cluster ties and revision
bits are held ``dont_touch``, so that tie sharing, buffering, sizing and
removal leave them as placed. The clock, scan enable, reset and chain nets
are not held, since the trees and hold repair must still serve them (shift
hold on the links into and out of a spare flip-flop included). The tree
builder and hold repair rewire the flip-flops' clock and scan pins, so the
flow frees the spare flip-flops for those two steps and stops if one of
them has changed its cell when it holds them again.

Placement
~~~~~~~~~

The grid clusters are placed and fixed before global placement. The flow
gives ``u_ctrl`` no region, so its registers come to lie where global
placement puts them. The two u_ctrl clusters are therefore placed after
global placement, one at the placed centroid of the interrupt registers
(``irq_status``, ``irq_enable``, ``irq_core``) and one at that of the read
data registers (``reg_rdata``), and fixed before legalization. Each holds
twice the cells that the planned first change needs. The revision ties
stand at the read-data centroid.

Revision
~~~~~~~~

ID's low byte gives the base-layer revision and the metal revision. A
new layout of the base layers raises the base-layer revision and starts
the metal revision again at 1, and a metal-only change raises the metal
revision. ID reads 0x57480011.

======= ========================== =====================
Bits    Field                      Value
======= ========================== =====================
[31:16] design code                0x5748
[15:8]  major revision             0x00
[7:4]   base-layer revision        0x1 (0x0 in release 2.2)
[3:0]   metal revision             0x1
======= ========================== =====================

Each metal revision bit is the output net of a tie cell of its own,
sg13g2_tiehi for a 1 and sg13g2_tielo for a 0, with a tie of the other kind
placed beside it and left open. Both are fixed, never shared and never
removed or resized. A change of the bit moves the net's driver pin from one
tie to the other, which is one connection in metal and no cell.

The RTL instantiates each tie as a library cell in ``whb_revision_bit``,
the wrapper of one bit. Synthesis treats an instantiated cell as a driver
whose output it does not know, so the bits stay nets into the read
multiplexer, and the synthesis script keeps the four ties ``dont_touch``
and stops if it does not find them. Closing the wrapper's borders instead
kept the bits too, but changed how synthesis built the whole design
(35,370 cells against 35,035). The layout fixes the ties beside their
alternates and keeps them out of tie sharing.

Planned first change
~~~~~~~~~~~~~~~~~~~~

The first metal change planned adds the DETECT interrupt: IRQ_ST[5], set
in the clk_core cycle in which the correlator queues a DETECT event
(``det_valid``) and cleared by writing 1, IRQ_EN[5], their product ORed into
``irq_core``, both bits readable, and the metal revision raised to 2. In
the RTL's terms that is two flip-flops with reset in clk_core's domain,
their next-state logic, the read-data bits and the OR term. Its trial on
the release 2.2 layout (runs/31_eco_trial) took these spare cells, all but
one from the interrupt cluster ``ctrl0``. The distance is from the cell to
the farthest pin of the nets that it joins, in the final DEF.

================ ===================== ===================== ========
New logic        Function              Spare cell            Distance
================ ===================== ===================== ========
IRQ_ST[5]        register              spare_ctrl0_dff_1     30 µm
IRQ_EN[5]        register              spare_ctrl0_dff_3     12 µm
status_cleared   clear strobe and bit  spare_ctrl0_and2_1    33 µm
status_kept      hold or clear         spare_ctrl0_mux2_4    33 µm
status_next      set by ``det_valid``  spare_ctrl0_or2_1     800 µm
enable_pick      write data or hold    spare_ctrl0_mux2_5    31 µm
enable_next      bank write strobe     spare_ctrl0_mux2_0    20 µm
interrupt        IRQ_ST[5] · IRQ_EN[5] spare_ctrl0_and2_3    37 µm
irq_next         OR into ``irq_core``  spare_ctrl0_or2_2     250 µm
read_status_n    IRQ_ST read term      spare_ctrl0_nand2_5   44 µm
read_enable_n    IRQ_EN read term      spare_ctrl0_nand2_0   16 µm
read_bit         both read terms       spare_ctrl0_nand2_1   44 µm
read_term        local read answer     spare_ctrl0_and2_5    204 µm
read_next        OR into reg_rdata[5]  spare_ctrl1_or2_3     204 µm
================ ===================== ===================== ========

Both flip-flops hang on the clock leaf ``clknet_leaf_839_clk_core`` and on
the core reset net ``tree__0925__net_0_13``, and the first of them follows
``irq_status[4]`` in its scan chain. The 800 µm is the ``det_valid``
register's own output wire from the correlator, which the DETECT event
also takes to the event queue. Revision bits 0 and 1 move one load each to
their alternates. The change needs 2 flip-flops, 3 NAND2, 3 MUX2, 3 AND2
and 3 OR2 (``scripts/spare_plan.toml``), and each u_ctrl cluster alone
holds twice that.

How the sign-off sees them
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells enter the netlist in the placement step, so the
synthesized netlist holds the revision ties but no spare cell. No
exception, ``[[allow]]``, ``[[inserted]]`` or ``except`` entry names them.

=========== ===============================================================
Check       What it sees
=========== ===============================================================
size        the synthesized netlist: the four revision ties, no spare cell
structure   open gate outputs drive no net, and tie-driven inputs count as
            driven; constant outputs are judged at ports alone
equiv, rtl  each spare flip-flop is a register with no partner, whose Q
            reaches only the next scan input, so with ``test_scan_en`` at 0
            it reaches no compare point; the revision ties give the same
            constants as the RTL
gatesim     the spare flip-flops load their tie's 0 and touch no port
crossings   a constant D in clk_core's domain, which crosses nothing
clocks      the spare flip-flops are clk_core sinks, in its insertion delay
            and skew
slack       the chain links through the spares are timed in shift mode,
            with hold at the fast corner
power       the spare flip-flops' clock pins and every spare cell's leakage
            count in the block's power (1.26 mW at 115 MHz and 1.43 mW at
            130 MHz, 1.5%, in release 2.3, runs/36_clean_signoff)
placement   fixed cells on the rows, like any other
=========== ===============================================================

RTL freeze
----------

The RTL is frozen from this revision on. Every unit is in at full size
with 16 search lanes, the testbench passes, and its runs cover at least 90%
of the RTL's lines and branches. A later change of the RTL needs a reason
from a report, a review finding or a failing test, and is recorded with
that reason in runs/.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence check had taken every unknown value of its reference as
free, because two reads ran past the end of their arrays on cycles whose
values are dropped. The negative-part count of the correlator selected past
the reference bits for a segment index above 9, and the frequency estimator
read its segment values for steps past its last product. Both reads now give
zeros there, and an assertion in the correlator states that the count never
reaches such an index. The equivalence check now runs without that allowance
(runs/08_clean_signoff.rst). The signature FIFO of the search already read
zeros for a head pointer past its depth, so it was left as it is.

Neither change alters a value that reaches a port. With the two reads and the
test-pin budget of the flow constraints, the synthesized count moved from
39,165 to 38,699 standard cells (the ten SRAM macros not counted), although
no unit gained or lost a function.

Release 1.1
~~~~~~~~~~~

Release 1.1 recovers area. The eight entries of the event queue are loaded
on gated clocks, one gate for each entry, instead of through a hold
multiplexer on each of their 512 bits, and the data of the accepted
sources are ORed, because at most one source is written to an entry in a
cycle. The logger's held dwell fields, DROP event data, signature and
record read data (188 bits) are loaded on gated clocks in the same way.
Every register and every value at the ports is as in release 1.0 (Area
breakdown of release 1.0, section Recovery outside the correlator).

To recover area for release 1.1, the detector loads the registers that
hold their value between loads on five gated clocks (277 bits): the two
averages with the dwell flag, the symbol count, the fields kept with each
symbol, the start of the open dwell, and the fields of a closed dwell. The
gates of the averages and of the count stay open while ENABLE is low, as it
is in reset, so these registers also take their reset values in a
simulator that sees no falling edge of the reset.

The search unit recovers area for release 1.1 in the same way. Its
signature FIFO entries (80 bits, one gate for each entry), the window read
data (16 bits) and its pass, copy and winner registers (92 bits) are
loaded on eleven gated clocks. The gates of the pass, copy and winner
registers stay closed in reset. Each of these registers is written before
any state of the search reads it, so its reset value is never used.

For release 1.1 the register map also loads the addresses and write data
that it holds for the reference store and the windows (58 bits) on one
gated clock, open while an access is decoded, and the read data (32 bits)
on another. The error flag keeps its load enable, because a gate for one
bit does not pay.

The APB slave loads its read data (32 bits) on a gate clocked by pclk for
release 1.1, enabled when read data returns or the slave is idle. The
enable follows from the synchronized acknowledge, as the load enable did.
The held address, write data, direction, read data and error of the
handshake keep their load enables, because they are the data of the
qualified crossings between the clocks, whose bounds leave out the clock
latency that a gate would add.

In the correlator, release 1.1 changes the RTL to recover area, and for no other
reason. No value at a port changes. The table gives each change with the
check that shows it. The synthesized counts are those of the run record
Correlator area for release 1.1, where the equivalence runs and the
compare bench results are also recorded.

====================== ================ ==============================================
Change                 Correlator cells Reason and check
====================== ================ ==============================================
segment REF store      22,919 to 23,014 The store, readback and counts of release 1.0
                                        formed a routing hub beside the register file.
                                        Each segment now stores its own 54 parts, and
                                        REF is read back along the segment chain.
                                        Equivalence with release 1.0.
gated REF words        23,014 to 21,790 Each segment's part of a REF word is clocked
                                        by its own gate instead of a hold multiplexer
                                        on every bit. Equivalence with the previous
                                        change.
counts in the segments 21,790 to 21,630 Each segment counts its own negative parts,
                                        one tap per cycle after a write, in place of
                                        the shared count over all REF bits. Compare
                                        bench against release 1.0.
narrower squares       21,630 to 21,301 With segment sums within ±108 the squares are
                                        14 bits and their ten-way sum 18 bits.
                                        Compare bench against release 1.0.
====================== ================ ==============================================

The counts of the third change differ from those of release 1.0 during
the first 27 cycles after a REF write. Only metrics within the fill
hold-off see them, and these reach no port, so the equivalence check, which
pairs the designs through their registers, cannot prove the change. The
narrower squares differ only for sums outside ±108, which no register holds
once the reset has passed, and the check cannot follow that either. The
compare bench drives the correlator and its release 1.0 form with the same
stimulus and compares every port on every cycle.

Each gated entry of the event queue and of the signature FIFO is its own
register (``g_entry[k].stored``, ``g_fifo[k].stored``) rather than a word
of one array. An array whose words load on different clocks is read as a
memory by the sign-off's RTL reader and its mutant prover, which can map
neither. The values and the clocks are those of the gated form, which the
equivalence check proves equal to release 1.0 (Area breakdown of release
1.0, section Phase 2 of the recovery). Synthesis keeps the borders of the
correlator segments, so that the chained readback stays in the segments.
Without them it gathered the readback into one multiplexer beside the
register file again, which left 204 tracks of global route overflow there.

Release 1.2
~~~~~~~~~~~

Release 1.2 changes no RTL. The interface now gives the value of
``apb_prdata`` outside a read's data phase, which the RTL has driven so
since release 1.0, and the clock gating table above names the correlator's
delay-line and peak-hold gates. The workload run of the testbench is the
power virus, and the power and the drop are taken over its window of three
full-history searches (IR drop report, section Workload).

Release 1.3: scan output gating ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's script, patches and configuration named in this section are in
the repository at release 1.3 (commit b477a83). From release 2.0 on, scan
stitching puts the same gates in (section Release 2.0: 130 MHz speed
grade), and these files are gone.

Release 1.3 is a functional ECO on the routed database of release 1.2. In
the release 1.2 netlist each ``test_scan_out`` bit is the last flip-flop of
its chain, because scan stitching connects the chain to the port, while
the RTL drives 0. Several of those flip-flops take no reset, so in a
netlist simulation the port is unknown after reset, and in operation it
toggles with functional data. The ECO gates each bit with ``test_mode``,
so that the netlist agrees with the RTL in operation. The gate takes
``test_mode`` and not ``test_scan_en``, because the tester strobes the first
bit of each chain after the capture cycle, while the scan enable is low.

The RTL already drives 0 on ``test_scan_out``, so the ECO needs no RTL
patch. The testbench gets one check, as a patch that make applies to a copy
(eco/windhover_bha_tb.patch): ``test_scan_out`` must be 0 in every clk_core
cycle while ``test_mode`` is low, from time zero on.

The RTL, the constraints and the flow scripts of release 1.2 are
unchanged, so make still rebuilds the release 1.2 database from them. The
ECO script (eco/scan_out_gating.tcl) starts from that database and the
sign-off's parasitics, and writes its own database, DEF, netlist and GDS to
build/eco1.

Cells
^^^^^

Each new cell takes the place of one 8-site filler (sg13g2_fill_8) under the
north test pins, so no other cell moves. The gates stand in the row below
the port buffers of ``test_scan_out`` (y = 1,477.98 µm), and the buffer one
row lower.

======================== ============= ============== ==========================================
Cell                     Master        x (µm)         Connections
======================== ============= ============== ==========================================
eco1_test_mode_buf       sg13g2_buf_2  90.72          A on the output of the ``test_mode`` port
                                                      buffer, X drives the eight gates
eco1_scan_out_gate_0..7  sg13g2_and2_1 72.48, 76.32,  A on the chain output, B on the buffered
                                       84.00, 87.84,  ``test_mode``, X on the port buffer's input
                                       91.68, 99.36,
                                       103.20, 107.04
======================== ============= ============== ==========================================

The port buffers stay, because removing one would remove a start cell of
the frozen placement. Each gate drives only its port buffer's input
(sg13g2_buf_1, 2.1 fF) over a few micrometres, so the smallest AND gate
serves. The ``test_mode`` port buffer already drives the four reset bypass
selects, and eight gate inputs more would take it past the fanout limit
of 8. The new buffer adds one load there and drives the eight gates
(2.4 fF each) over about 40 µm of wire.

Nets
^^^^

The ECO changes the pins of nine nets and adds nine. Their wires are
removed and routed again by incremental global and detailed routing at the
pinned thread count. The router may move a wire of a neighbouring net to
make way, which FIXED wires and dont_touch do not prevent.

============================== ======= ==================================================
Nets                           Count   Change
============================== ======= ==================================================
chain outputs (net181..net188) 8       load moves from the port buffer to the gate
buffered ``test_mode`` (net69) 1       gains the new buffer as a load
eco1_scan_out_0..7             8       new, gate to port buffer
eco1_test_mode                 1       new, buffer to the eight gates
============================== ======= ==================================================

Antenna repair runs on the routed wires, and any diode that it adds is
routed before the gaps are filled. The three sites left beside each new
cell take one sg13g2_fill_2 and one sg13g2_fill_1.

Everything else stays as in release 1.2: the ports, pin shapes and pin
order, the die and core outline, the place of every start cell, the clock
tree and the power grid.

Bounds
^^^^^^

The ECO's sign-off configuration bounds the figures of its comparison with
the start database. Each bound is the edit plus an allowance. The
comparison does not count filler cells, so removed and refilled fillers
need no allowance.

=============== ==== ========= ======================================================== =====
Figure          Edit Allowance Reason                                                   Bound
=============== ==== ========= ======================================================== =====
cells_added     9    2         one antenna diode for each rerouted net over 30 µm       11
                               (net69 and eco1_test_mode)
cells_removed   0    0         fillers are not counted, and no other cell may go        0
cells_resized   0    0         the ECO sizes no cell                                    0
cells_moved     0    0         new cells go into filler sites and nothing is legalized  0
nets_rerouted   18   18        one neighbour for each routed net, moved by the router   36
                               to make way
=============== ==== ========= ======================================================== =====

Comparison and test mode
^^^^^^^^^^^^^^^^^^^^^^^^

The base sign-off configuration lists ``test_scan_out`` among the ports that
scan inserts, whose outputs are not compared, so it would pass an ungated
netlist as well. The ECO's configuration compares ``test_scan_out`` and
holds ``test_mode`` at 0, so its equivalence proves the port equal to the
RTL's 0 in operation. Holding ``test_mode`` at 0 leaves the test-mode side
of the reset bypass multiplexers out of that comparison. That side is
covered by the base configuration's comparison of the release 1.2 netlist,
with ``test_mode`` free (the ECO adds only a load to the net that drives the
multiplexers), and by simulation of the ECO's netlist with ``test_mode`` high: the scan shift
through all eight chains with its capture step, and the testbench's reset
run on both netlists, which raises ``test_mode`` with the core in reset.

Release 2.0: 130 MHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds a speed grade for carriers of up to 130 Msym/s: clk_core
at 130 MHz (7.692 ns), with the same function at every port, cycle for
cycle. One layout serves both grades. It is signed off at 115 MHz by the
configuration windhover_bha and at 130 MHz by windhover_bha_130, and it
stays inside the outline of release 1.0. Every other target stays.

The testbench is that of release 1.3, held. The grade's bench runs are its
runs with ``+period_ns=7.692``: the workload then carries 130.005 Msym/s,
with the same APB wait states, and the detection event still comes 11
edges after the last header symbol, so no stage may be added to the
detection path.

Changes
^^^^^^^

* Scan stitching gates each ``test_scan_out`` bit with ``test_mode``, as the
  release 1.3 ECO did on the routed layout: eight ``sg13g2_and2_1`` at the
  scan output ports and one ``sg13g2_buf_2`` on ``test_mode`` for them
  (``flow/scan_stitch.tcl``; scan document, section Scan outputs in
  operation).
* The REF readback from ``u_ctrl.ref_addr`` to ``u_ctrl.reg_rdata`` is
  timed in two cycles, as the state machine runs it (``ref_addr`` loads on
  the DECODE edge, REF_WAIT follows, and ``reg_rdata`` takes the data on the
  REF_READ edge, since its clock gate is off in REF_WAIT). The assertion
  ``ref_two_cycles`` in ``whb_ctrl`` ends any simulation in which
  ``reg_rdata`` takes REF data one edge after ``ref_addr`` changed; the REF
  write path stays a one-cycle path.
* The functional constraints take the clk_core period from the
  configuration; the flow closes the layout at 7.692 ns.
* Global placement keeps the cell density under each TopMetal1 strap at
  40% or less. The via stack under a strap leaves 3 vertical tracks in a
  gcell, and every global-route overflow since release 1.1 lay in such
  gcells (runs/24_strap_density.rst).

No other RTL change was needed: the layout closes at 7.692 ns by placement
and repair (runs/24_strap_density.rst), so the units' logic is that of
release 1.3. The register map, whose file gained only the assertion, was
proved equal to its release 1.3 form by the equivalence checker
(runs/25_clean_signoff.rst).

Room in the outline of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The die-area goal is the outline of release 1.0. The floorplan rule (52%
starting utilization with every flip-flop counted as a scan flip-flop, 1.3
: 1, the same margins) leaves this room for synthesized area before the
outline would grow past it:

==================================================== ==========================
Step                                                 Value
==================================================== ==========================
release 1.0 core, 1,936.32 × 1,489.32 µm             2,883,800 µm²
cells and macros at 52% of it                        1,499,576 µm²
less the macros (728,378 µm²)                        771,198 µm²
standard cells with scan flip-flops, release 1.3     738,259 µm²
room                                                 32,939 µm² (4.5%)
==================================================== ==========================

An RTL change for the grade could have added at most 4.5% to the
synthesized cell area, scan flip-flops counted, before the outline had to
grow beyond that of release 1.0. None was made.


Release 2.1
~~~~~~~~~~~

Release 2.1 changes no RTL and no layout. The workload run of the
testbench is the virus of section Power virus, which drives the segment
powers, the metric, the peak hold, the frequency estimator and the
detector's averages as well as the delay line and the sums. The release
2.0 workload stays as the run ``steady``. The drop and the grid's current
density are signed off again at both grades under the virus (IR drop
report).

Release 2.2
~~~~~~~~~~~

Release 2.2 puts spare cells and a metal revision into the base layout
(section Spare cells and revision) and changes no function: ID reads
0x57480001 and every port behaves as in release 2.1, cycle for cycle. The
RTL takes the metal revision bits from library tie cells in a wrapper of
their own, and the flow places 122 spare clusters and fixes them, so the
layout is new and is closed again at 7.692 ns and signed off at both
grades. The bench and its workload are those of release 2.1.

Release 2.3
~~~~~~~~~~~

Release 2.3 mends the exit cycle of a memory BIST run (section Entry and
exit). ``bist_stop`` falls one edge after ``bist_clear``, and the logger
sends no signature for a record that BIST drops. A record that completes
in the first cycle after ``test_bist_done`` rises is therefore dropped and
counted like every other record of the run, and the signature FIFO takes
no signature during a run. The base layers are laid out again, so ID's
base-layer revision is 1 and ID reads 0x57480011. Apart from the exit
cycle and ID, every port behaves as in release 2.2, cycle for cycle. The
hand-off SDC files name the reference register of every port budget and
read without any file of the block's flow.
