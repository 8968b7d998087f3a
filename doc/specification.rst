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
bit-exact model from it.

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
dwell, and its timestamp is ``bnd_time``. For the first 64 symbols of every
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

Peak and frequency
~~~~~~~~~~~~~~~~~~

Within each dwell the correlator keeps the largest metric (the first one on
a tie) among the symbols whose metric was computed while it was enabled and
filled, with that symbol's timestamp and its ten values ``z[k]``. When the
dwell closes, these are copied to a working set, the next dwell starts from
an empty peak, and the frequency of the copy is estimated:

``w = Σ z[k]·conj(z[k−1])`` for k = 1 to 9,

``peak_freq = round(angle(w) · 32768 / π)``, a signed 16-bit value, with
``peak_freq = 0`` for ``w = 0``. The hardware computes the products on one
real multiplier and the angle with a shift-and-add CORDIC, and must be
within ±4 of the exact value. The record then takes the metric, the index
``peak_time − dwell_start`` (saturating at 24 bits) and the frequency. A
dwell without a peak has metric 0, index 0 and frequency 0, and its header
flag is set only if a DETECT event was sent for one of its symbols.

Period search
-------------

History
~~~~~~~

Every closed dwell writes its signature into a ring of 512 slots in the
signature memory. ``wp`` is the slot of the next write and ``N`` the number
of valid entries (up to 512). The entry of age ``a`` (0 the newest) is in
slot ``(wp − 1 − a) mod 512``.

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

Memory BIST
-----------

All ten memories are tested together, since all are 512 words deep. For
each data background ``D`` of 0x00000000, 0x55555555, 0x33333333,
0x0F0F0F0F, 0x00FF00FF and 0x0000FFFF (the 16-bit memories use bits
[15:0]), the controller runs March C-:

``⇕(w D); ⇑(r D, w ~D); ⇑(r ~D, w D); ⇓(r D, w ~D); ⇓(r ~D, w D); ⇕(r D)``

with ⇑ from address 0 to 511 and ⇓ from 511 to 0. A retention test follows:
``⇑(w 0x00000000)``, a pause, ``⇑(r 0x00000000, w 0xFFFFFFFF)``, a pause,
``⇑(r 0xFFFFFFFF)``. The pause is BISTCFG × 1,024 cycles.
