Windhover-BHA interface
=======================

Windhover-BHA is one flat block with two clocks, ``clk_core`` (115 MHz, or
130 MHz in the speed grade of release 2.0) and ``pclk`` (50 MHz), which are
asynchronous to each other. Both grades behave the same at every port, cycle
for cycle. This document gives
everything that is seen at the ports and the registers. The specification
explains how the results are computed and derives the sizes quoted here.

Ports
-----

Every port is on the west or the north edge of the block.

=================== ===== ===== ====== ===============================================
Port                Dir   Width Edge   Clock and meaning
=================== ===== ===== ====== ===============================================
clk_core            in    1     west   core clock, 115 or 130 MHz
rst_core_n          in    1     west   core reset, active low, asynchronous
s_axis_tvalid       in    1     west   clk_core, sample valid
s_axis_tdata        in    16    west   clk_core, [7:0] I and [15:8] Q, two's complement
evt_valid           out   1     west   clk_core, event valid for exactly one cycle
evt_data            out   64    west   clk_core, event word, see `Events`_
pclk                in    1     north  APB clock, 50 MHz
presetn             in    1     north  APB reset, active low, asynchronous
apb_psel            in    1     north  pclk
apb_penable         in    1     north  pclk
apb_pwrite          in    1     north  pclk
apb_paddr           in    16    north  pclk, byte address, bits [1:0] are ignored
apb_pwdata          in    32    north  pclk
apb_prdata          out   32    north  pclk
apb_pready          out   1     north  pclk
apb_pslverr         out   1     north  pclk
irq                 out   1     north  pclk, level, high while an enabled interrupt is pending
test_mode           in    1     north  0 in operation, 1 in scan test
test_scan_en        in    1     north  scan shift enable
test_scan_in        in    8     north  scan chain inputs, one per chain
test_scan_out       out   8     north  scan chain outputs, 0 while ``test_mode`` is low
test_bist_start     in    1     north  asynchronous, a rising edge starts the memory BIST
test_bist_done      out   1     north  clk_core, high once a BIST run has ended
test_bist_fail      out   1     north  clk_core, high when the last BIST run found a fault
=================== ===== ===== ====== ===============================================

The sample interface has no ``tready``. Every cycle with ``s_axis_tvalid``
high delivers one symbol, and the block never stalls the stream. A cycle with
``s_axis_tvalid`` low carries nothing and is skipped by every count that is
given in symbols.

``test_mode`` and ``test_scan_en`` must be low in operation. With
``test_mode`` high both resets are taken straight from their ports, which
gives the tester direct control of every flip-flop.

``test_scan_out`` is 0 in every clk_core cycle while ``test_mode`` is low,
from power-up on, before and during either reset. While ``test_mode`` is
high each bit shows the last flip-flop of its chain, whatever
``test_scan_en`` is, so the tester can strobe the first bit of every chain
in the capture cycle. ``test_mode`` must stay high for the whole scan test.

Timestamps
----------

The core counts the symbols that it has received since ``rst_core_n`` was
last released. The first symbol after the reset has timestamp 0. Timestamps
are 40 bits wide and wrap after 2\ :sup:`40` symbols (about 2.6 hours at
115 Msym/s, 2.3 hours at 130 Msym/s).

Resets
------

Both resets are asserted asynchronously at the ports. The core takes both
the assertion and the release of ``rst_core_n`` through a synchronizer, so
that the event bus changes only on a clock edge. The APB side is reset
asynchronously by ``presetn`` and released through a synchronizer.

============ ================================================ =========================================
Reset        Minimum length                                   Effect
============ ================================================ =========================================
rst_core_n   8 clk_core cycles and 3 pclk cycles; 9 clk_core  every core register, counter, register-map
             cycles in the 130 MHz grade                      setting and memory state is cleared
presetn      3 pclk cycles and 3 clk_core cycles              the APB interface and the ``irq`` register
                                                              are cleared; the core keeps running
============ ================================================ =========================================

A reset of the core alone clears the configuration (every register returns
to its reset value), empties both record banks and the signature history,
marks the schedule invalid and restarts the timestamp at 0. The event bus is
idle (``evt_valid`` low and ``evt_data`` zero) from the third clk_core edge
after ``rst_core_n`` falls. Neither ``evt_valid`` nor ``evt_data`` changes
at any other time than a clk_core edge, so the demodulator never sees a
partial event. Samples that arrive while the core is in reset, and in the
first three clk_core cycles after the release, are ignored.

An APB transfer that needs the core while the core is in reset ends with
``apb_pslverr`` high. The core enters reset at the third clk_core edge
after ``rst_core_n`` falls. A transfer in progress at that edge ends
normally, with read data from before the reset, if the pclk side sampled
its answer before that edge. Its ``apb_pready`` then rises no later than
the second pclk edge after that clk_core edge. Every other transfer in
progress ends with ``apb_pslverr`` high, and ``apb_pready`` rises at the
third pclk edge after it. Either way ``apb_pready`` rises within 3 clk_core
and 3 pclk cycles of the assertion. A write that ends with the error has
taken effect once or not at all, and a read that ends with it returns no
data.

A reset of the APB side alone leaves the core running. An access that the
core had not yet started is dropped, and one that it had started completes
inside the core (a write takes effect once) but is not answered. After
``presetn`` is released, ``apb_pready`` stays low for a new transfer until
the core has finished with the old one, so a new transfer is never answered
by an old one.

APB
---

The slave follows APB3. A transfer that needs the core has at least four
pclk cycles of wait states while the request crosses into the core and the
answer crosses back. Reads of the signature and schedule windows can wait
up to one search pass (about 10 µs) while a search is running. Every
register is in the clk_core domain, so it keeps its value over a reset of
the APB side.

A register write takes effect in the core at the fourth clk_core edge after
the pclk edge that samples the setup phase, or later when the transfer
closely follows another one, and ``apb_pready`` rises at the third or
fourth pclk edge after it. A REF word is stored, and the units act on
COMMAND bits 0 to 3 and on a DROPS write, one clk_core edge later. Because
the clocks are asynchronous, the symbol at which a write takes effect is
free within the transfer.

``apb_pslverr`` is high in the last cycle of a transfer when the address is
not mapped, when a memory window is read during a BIST run, or when the core
is in reset. A write with an error has no effect. A write to a read-only
register is ignored and ends without an error. Reads of write-only bits give
0.

``apb_prdata`` carries data only at the end of a read. The data appears in
the cycle in which ``apb_pready`` is high and stays for one more pclk cycle,
which can be the setup cycle of the next transfer. From the second pclk edge
after the answer the output is 0, so it is 0 in every wait cycle, in the
last cycle of a write and for a read that ends with ``apb_pslverr``. When
``presetn`` falls, the output is 0 from the next pclk edge, also within those
two cycles. The output has no reset of its own and is unknown until the
first pclk edge while ``presetn`` is low.

Register map
------------

=============== ======= ====== =========================================================
Address         Name    Access Fields
=============== ======= ====== =========================================================
0x0000          ID      RO     0x57480011: [31:16] design code 0x5748, [15:8] major
                               revision, [7:4] base-layer revision, [3:0] metal revision
0x0004          CTRL    RW     [0] ENABLE, [1] CORR_ENABLE
0x0008          COMMAND WO     [0] SEARCH_START, [1] FLUSH, [2] RELEASE, [3] BIST_START,
                               [4] CLEAR_LOST
0x000C          STATUS  RO     [0] SEARCH_BUSY, [1] SCHEDULE_VALID, [2] READ_HELD,
                               [3] READ_BANK, [4] BIST_BUSY, [5] BIST_DONE, [6] BIST_FAIL,
                               [7] CONTENTS_LOST, [8] FLUSH_PENDING
0x0010          IRQ_ST  RW1C   [0] BANK_READY, [1] DROP, [2] SEARCH_DONE, [3] BIST_DONE,
                               [4] EVT_OVERFLOW
0x0014          IRQ_EN  RW     the same bits as IRQ_ST
0x0018          THRESH  RW     [19:0] detection threshold, reset 0x10000
0x001C          DETCFG  RW     [2:0] boundary threshold shift k, reset 2 (0 acts as 1)
0x0020          SRCHCFG RW     [15:0] TOLERANCE, reset 0; [31:16] MIN_PAIRS, reset 16
                               (0 acts as 1)
0x0024          RESULT  RO     [9:0] PERIOD, [16] FOUND, [17] DONE
0x0028          RDCOUNT RO     [9:0] records in the read bank
0x002C          WRCOUNT RO     [9:0] records in the write bank
0x0030          DROPS   RW     [23:0] dropped records, saturating; any write clears it
0x0034          EVTLOST RO     [15:0] events lost to a full queue, saturating; cleared
                               only by a core reset
0x0038          BISTCFG RW     [15:0] retention pause in units of 1,024 cycles, reset 1
0x003C          BISTST  RO     [9:0] FAIL per macro, [18:10] FIRST_ADDR,
                               [22:19] FIRST_MACRO, [30] DONE, [31] BUSY
0x0100 - 0x0140 REF     RW     reference words 0 to 16, see `Reference`_
0x4000 - 0x5FFC RECORDS RO     record window: 0x4000 + 16·record + 4·word
0x8000 - 0x87FC SIGS    RO     signature window: 0x8000 + 4·slot, [15:0]. The first
                               signature after a core reset or a BIST run goes to slot 0
0x8800 - 0x8FFC SCHED   RO     schedule window: 0x8800 + 4·slot, [15:0]
=============== ======= ====== =========================================================

Every other address answers with ``apb_pslverr``. Bits that the map does
not list read as 0, and writes to them are ignored. Writing 1 to a COMMAND
bit starts its action in the core, and writing 0 does nothing. Macro
indices in BISTST are 0 to 3 for bank 0 words 0 to 3, 4 to 7 for bank 1
words 0 to 3, 8 for the signature history and 9 for the schedule.

STATUS.READ_BANK reads 1 after a core reset and after a BIST run. SRCHCFG
must not be written while STATUS.SEARCH_BUSY is 1. The search reads it
during its passes, so a write during a search can give the smallest
qualifying period under neither setting.

Operation
~~~~~~~~~

CTRL.ENABLE starts dwell detection, logging and signatures. The first dwell
starts at the first symbol after ENABLE is set. Clearing ENABLE abandons the
dwell in progress without a record. CTRL.CORR_ENABLE runs the correlator.
Detection is held off until 270 symbols have entered the delay line since
the last reset, the last rise of CORR_ENABLE, or the last write to a REF
word, so a header that began before any of these is never reported.

Reference
~~~~~~~~~

The start sequence is 270 QPSK symbols, each given by two sign bits. Bit
``b`` of REF word ``w`` is reference bit ``r = 32·w + b`` for r below 540.
Symbol ``n = r / 2`` is the n-th transmitted symbol of the sequence (n = 0
first). The even bit gives the sign of its I part and the odd bit the sign
of its Q part, with 1 meaning -1. Bits 28 to 31 of word 16 read as 0.

Record banks
~~~~~~~~~~~~

Records are written to the write bank and read from the read bank. Software
owns the read bank from the moment it is handed over (STATUS.READ_HELD set,
IRQ_ST.BANK_READY) until it writes COMMAND.RELEASE. The banks swap only when
the read bank has been released and the write bank holds 512 records, or
holds at least one record and a flush was asked for (COMMAND.FLUSH, which
stays pending in STATUS.FLUSH_PENDING until the swap). The record window
therefore never changes while software owns it. While the write bank is full
and the read bank is held, each new record is dropped: DROPS counts it, a
DROP event is sent and IRQ_ST.DROP is set. The window always reads the read
bank. A record index at or above RDCOUNT reads whatever the memory holds.

Period search
~~~~~~~~~~~~~

COMMAND.SEARCH_START starts a search over the signature history unless one
is running, and clears RESULT and STATUS.SCHEDULE_VALID. When the search
ends, RESULT.DONE is set and RESULT holds the smallest qualifying period
(or FOUND = 0, with PERIOD 0), the schedule window holds that period's
newest signatures, oldest first, a PERIOD or NO_PERIOD event is sent, and
IRQ_ST.SEARCH_DONE is set. STATUS.SCHEDULE_VALID is set only after a search
that found a period. A search that a BIST run abandons leaves RESULT at 0.

Memory BIST
~~~~~~~~~~~

COMMAND.BIST_START or a rising edge of ``test_bist_start`` starts a BIST run
unless one is running. The run stops logging and the search, tests all ten
memories and destroys their contents. At the end both banks are empty
(READ_HELD, FLUSH_PENDING, RDCOUNT and WRCOUNT are 0), the signature
history is empty, the schedule is invalid, STATUS.CONTENTS_LOST is set
(COMMAND.CLEAR_LOST clears it), and IRQ_ST.BIST_DONE is set. The banks
never swap during a run, so RELEASE and FLUSH written during it have no
lasting effect. STATUS.BIST_BUSY rises and ``test_bist_done`` falls when a
run starts, and both change back when it ends. ``test_bist_done`` is also
low from a core reset until the first run ends. ``test_bist_fail`` holds
the result of the last run. A search that was running when BIST started is
abandoned with no result and no event.

For logging and the search, the run lasts from the clk_core edge at which
STATUS.BIST_BUSY rises up to and including the first clk_core cycle after
``test_bist_done`` rises (the exit cycle). Whether a record is dropped depends on the cycle
in which it completes, up to 200 cycles after its dwell's boundary. A
record that completes during the run, its exit cycle included, is dropped
as when both banks are held: it is counted in DROPS, a DROP event is sent
and IRQ_ST.DROP is set. Its signature is discarded. A dwell that ended
before the run and whose record completes during it is dropped in the same
way. A record that completes after the run is written to the empty write
bank and its signature to the empty history, even when its dwell ended
during the run. A record window or signature window read that arrives in
the exit cycle waits one cycle.

Where two requests meet
~~~~~~~~~~~~~~~~~~~~~~~

================================================ ===========================================================
Case                                             Outcome
================================================ ===========================================================
Record written while software reads a record     No conflict: the two banks are different memories.
COMMAND.RELEASE and a full write bank            The swap happens in the cycle after the release, and the
in the same cycle                                record of that cycle is written before the swap.
Record completes while the write bank is full    The record is dropped and counted, unless the same cycle
and the read bank is held                        swaps the banks, in which case it goes to the new write bank.
COMMAND.FLUSH with an empty write bank           The flush stays pending until a record arrives.
Signature arrives during a search                It waits in the signature FIFO and is written between passes.
Signature or schedule window read during         The read waits until the current pass ends.
a search
Two writes to one register                       Each APB transfer completes before the next one starts, so
                                                 the later one wins.
REF write while the correlator runs              Up to eight symbols registered before the word is stored,
                                                 whose metrics are still being computed, are discarded
                                                 (seven for the dwell peak, which takes the symbol in edge 8
                                                 on the storing edge itself), since their sums would mix
                                                 two references. Detection is then held off until 270 more
                                                 symbols have entered.
THRESH write, or a change of CTRL.CORR_ENABLE,   The new value decides every symbol that has not reached
while the correlator runs                        the threshold compare, including up to eight symbols
                                                 registered before the write takes effect. The dwell peak
                                                 takes CORR_ENABLE one edge earlier, so up to seven.
SEARCH_START during a search                     Ignored.
SEARCH_START during a BIST run, its exit cycle   Ignored.
included
BIST_START from APB and test_bist_start          One run starts; a request during a run is ignored.
together
BIST start during a search                       The search is abandoned with no result and no event.
Detection event and a queued event in one cycle  The detection event takes the bus; the queued event waits.
Event arrives with the queue full                The event is lost and counted in EVTLOST; an OVERFLOW
                                                 event follows as soon as the queue has room.
Two queued events in one cycle                   Both are queued, in the order DWELL, DROP, PERIOD or
                                                 NO_PERIOD, OVERFLOW.
================================================ ===========================================================

Events
------

``evt_valid`` is high for one cycle for each event. ``evt_data[63:60]``
gives the type. Unused bits are 0.

==== ========= ==============================================================================
Type Name      Fields
==== ========= ==============================================================================
1    DWELL     [39:0] timestamp of the first symbol of the new dwell, [51:40] short-term power
               (12-bit floating) at the boundary
2    DETECT    [39:0] timestamp of the last header symbol, [59:40] metric
3    DROP      [39:0] start timestamp of the dropped dwell, [59:40] DROPS after the drop
               (low 20 bits)
4    PERIOD    [9:0] period, [31:16] mismatches, [47:32] pairs of that period
5    NO_PERIOD no fields
6    OVERFLOW  [15:0] events lost since the last OVERFLOW event, saturating
==== ========= ==============================================================================

A DETECT event is sent for a symbol when the correlator has been filled,
its metric is above THRESH, and the metric is larger than that of every
DETECT event sent for the previous 269 symbols. A later DETECT event
therefore replaces any earlier one in that window: it marks a stronger
match of the same header. DETECT events leave at most 12 cycles after the
last header symbol is sampled, and take the bus ahead of every other event.
The other events wait in an eight-entry queue. IRQ_ST.EVT_OVERFLOW is set
when an event is lost.

Records
-------

Each completed dwell gives one 128-bit record of four 32-bit words.

==== ============================================================
Word Fields
==== ============================================================
0    [31:0] start timestamp [31:0]
1    [7:0] start timestamp [39:32], [31:8] length in symbols (saturating)
2    [23:0] peak index from the dwell start (saturating), [31:24] metric [7:0]
3    [3:0] metric [11:8], [15:4] mean power, [31:16] frequency
==== ============================================================

Metric and mean power are 12-bit floating values. Frequency is the residual
phase step between adjacent 27-symbol segments, as a signed fraction of π
(0x4000 is π/2 per segment, or 1/108 cycle per symbol). A dwell without any
metric above zero has metric 0, peak index 0 and frequency 0.

Signatures
----------

Each completed dwell also gives a 16-bit signature, written to the history
whether or not its record was dropped because the banks were full. A
record that a BIST run drops gives no signature (see `Memory BIST`_).

======= ======================================
Bits    Field
======= ======================================
15      header seen (a DETECT event in the dwell)
14:8    mean power, floating bits [11:5]
7:0     length, floating bits [11:4]
======= ======================================

Floating format
---------------

A 12-bit floating value holds an unsigned integer ``v`` as a 4-bit exponent
``e`` (bits [11:8]) and an 8-bit mantissa ``m`` (bits [7:0]). Values below
256 are held exactly with e = 0. Otherwise ``e`` is the smallest exponent
for which ``v >> e`` is below 256, and ``m = v >> e`` (truncated). A value
of 2\ :sup:`23` or more gives 0xFFF. The value read back is ``m·2^e``.
