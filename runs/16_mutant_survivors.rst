Survivors of the release 1.1 sign-off
=====================================

Four mutants of the release 1.1 sign-off (14, 91, 98 and 105) survived the
testbench. Each was applied by hand to a copy of the RTL, with the patch
kept in ``tests/mutants``, and run with the testbench's own simulator
command. Where no legal stimulus was found, the patched copy was
synthesized and proved against the RTL at every output from reset, with
``test_mode`` and ``test_scan_en`` held low as the interface document
requires in operation (``make mutant-equivalence``, see tools/).

======= ================================== ============================= ===================
Mutant  Change                             Answer                        Result
======= ================================== ============================= ===================
98      the whole core reset taken         new test in run "resets"      killed
        straight from ``rst_core_n``
14      the logger's signature gate on     proof, then argument          undecided in 686 s
        the inverted clock
91      ``pending_time`` reloaded from     proof, then argument          undecided in 695 s
        ``bnd_time`` in every cycle
105     ``u_bist.pin_last`` without reset  proof, then argument          undecided in 689 s
======= ================================== ============================= ===================

Mutant 98
---------

Yosys flattens the design, so the inverted ``test_mode`` of this mutant
selects the port reset for every register on ``core_rst_n``, not for
correlator segment 0 alone. The core then leaves reset as soon as
``rst_core_n`` rises, three clk_core edges before the synchronized
release. The interface document (section Resets) requires that samples in
the first three cycles after the release are ignored. The new task of run
"resets" releases the core reset 0.7 ns after an edge with a valid symbol
in every cycle, gives the model the symbols from the fourth edge on, and
then checks the DWELL timestamps of four dwells. The design passes it.
With the patch the run failed with 5 errors::

    ERROR 392285.256 ns edge 45111 [resets] unexpected queued event 1005840000000163 (next expected 1005840000000160)

The earlier explanation of this survivor, an APB reset released at a
different point of a pclk cycle, described another multiplexer.

Mutant 14
---------

With the inverted clock, ``sig_data`` loads at the falling edge inside the
cycle in which ``peak_valid`` is high, instead of at the rising edge that
ends it. The signature is built from registers that change only on rising
edges, so the value loaded is the same. ``sig_data`` is read only by the
search unit's FIFO, on the rising edge where ``sig_valid`` is high, which
is the next cycle. Two signatures in consecutive cycles would tell the two
apart, but ``peak_valid`` pulses once per closed dwell and dwells are at
least 320 symbols long. No legal stimulus shows the mutant.

Mutant 91
---------

``bnd_time`` and ``bnd_valid`` are loaded by the same detector condition,
so ``bnd_time`` can change without ``bnd_valid`` only at the first edge
after ENABLE falls, when a boundary or the first symbol of a dwell is in
the average stage. ``pending_time`` is read only while ``pending`` is set,
which is at most 16 cycles after a ``bnd_valid``. A second start of a dwell
within those 16 cycles needs either 320 symbols (a boundary) or ENABLE
cleared and set again, which takes two APB writes of several pclk cycles
each. Reset clears ``pending``. The two forms therefore agree whenever
``pending`` is set, with scan held off.

Mutant 105
----------

``pin_last`` is clocked by the free-running clk_core and loads
``pin_synced``, which the reset holds at 1. In operation the core reset is
a flip-flop on clk_core, low for at least one edge, so ``pin_last`` is 1 at
the release in both forms, and ``test_bist_start`` high across the release
starts no run in either. A difference needs a reset pulse that contains no
clk_core edge, which only test mode can give and which the minimum length
of 8 clk_core cycles forbids. The equivalence job without ``race: hold``
found a difference at a macro's ``A_BIST_EN`` whose witness sets the race
flag, an edge at the very end of the clear, which the reset flip-flop
cannot give. With ``race: hold`` the job stayed undecided.

Mutants 13, 101 and 27
----------------------

Mutant 13 holds ``apb_prdata`` at 0x40000000 while the slave is idle. The
interface document now gives the port's value outside a read's data phase
(section APB), and the testbench judges the port in every pclk cycle. With
the mutant planted in a copy of the RTL the apb run failed in every idle
cycle from 34 ns (``apb_prdata 40000000 outside a read's data phase,
expected 00000000``).

Mutant 101 of the default draw leaves a segment's negative count without
reset. The resets run now loads random REF words, resets the core alone,
writes no REF word after it and feeds the header of the all-zero reference
that the reset leaves (metric 262,440 against the reset THRESH of 65,536).
With the mutant planted the DETECT metrics after the reset differed from
the model.

Mutant 27 of the seed-2 draw lets the search send its event when
``bist_stop`` rises in the one cycle that the search spends finishing. The
search run now times one search that cannot qualify (MIN_PAIRS 0xFFFF),
repeats it with ``test_bist_start`` raised so that the BIST run starts in
that cycle, and checks that no search event follows and that STATUS,
IRQ_ST.SEARCH_DONE and RESULT show no result. With the mutant planted the
search run failed (``search event after a search abandoned by the memory
test``). The aim rests on the event leaving three edges after the finish,
which no port shows, so a change of that path would leave the test passing
without reaching the cycle.

Release 1.2 draws
-----------------

With every new test merged, ``signoff run signoff/windhover_bha.toml
--only mutants -j 4`` ran at the default draw and with ``--seed 2``:

============ ========== ====================== ===============================
Draw         Caught     Survivors              Answer
============ ========== ====================== ===============================
default      29 of 30,  14, 91, 95, 105        arguments above; 95 changes only
             17 of 20                          a record macro's A_REN
seed 2       28 of 30,  20, 29, 92, 93, 101,   arguments below
             16 of 20   111
============ ========== ====================== ===============================

The same two draws on the release 1.1 testbench left 14, 91, 95, 98, 101,
105 and 13 (default) and 20, 27, 29, 92, 93, 101, 111 (seed 2). Mutant 95
raises A_REN of a record macro while it is idle or written, which no port
shows, and the equivalence job compares the macro pins, so no proof can
succeed there.

Survivors of the seed-2 draw
----------------------------

======= ============================================ ===================================
Mutant  Change                                       Why no port shows it
======= ============================================ ===================================
20      ``u_correlator.pending_age`` without reset   It is read only with ``pending``,
                                                     which rises only on ``bnd_valid``,
                                                     and that loads ``pending_age`` with
                                                     0 on the same edge. Proof undecided
                                                     in 699 s.
29      BIST address bit 3 inverted for record       Reads and writes are swapped alike,
        macro 0                                      so a fault-free macro returns what
                                                     was written. Only the macro's pins
                                                     change, so no proof can succeed.
92      the REF_READ arm never taken for ``state``   ``reg_ack`` still pulses, the APB
                                                     side takes the first acknowledge
                                                     and its data, and both states
                                                     return to idle when the request
                                                     falls. Proof undecided in 712 s.
93      BIST background bit 3 stuck at 0 in the      The background counts 0 to 6, so
        increment                                    bit 3 is always 0. No proof was run.
101     ``u_detector.bnd_close`` without reset       ENABLE is cleared by the same reset,
                                                     so it loads 0 at the first edge of
                                                     any reset of legal length, while
                                                     everything it feeds is in reset.
                                                     No proof was run.
111     an extra schedule macro enable on signature  The extra read's data is never used
        window reads                                 and is overwritten by the next
                                                     schedule read. Only the macro's
                                                     pins change.
======= ============================================ ===================================

The proofs of 20 and 92 used ``make mutant-equivalence`` with the patches
``tests/mutants/seed2-20.patch`` and ``seed2-92.patch``, 3 threads and the
900 s bound. Both ended as INCONCLUSIVE (exit 2), which is no proof, so
each mutant stays listed with its argument. Mutant 29 would show only on a
faulty macro, and the BIST fault bench was not run with it.

What was not shown
------------------

None of the three proofs finished, so 14, 91 and 105 rest on the arguments
above and stay listed as survivors. The job of 14 and 91 ran without
``race: hold``, which was added for 105 afterwards, and neither was run
again. The equivalence rule was seen to fail on mutant 98, which it found
different at ``u_search.u_history.u_macro.A_REN`` in 28 s. The testbench
ran with ``--only design,bench``: 15 of 15 items passed, 21 s for all
eleven runs, and the full mutant check was not run again.
