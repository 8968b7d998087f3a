Survivors of the release 1.1 sign-off
=====================================

Four mutants of the release 1.1 sign-off (14, 91, 98 and 105) survived the
testbench. Each was applied by hand to a copy of the RTL, with the patch
kept in ``tests/mutants``, and run with the testbench's own simulator
command. Where no legal stimulus was found, the patched copy was
synthesized and proved against the RTL at every output from reset, with
``test_mode`` and ``test_scan_en`` held low as the interface document
requires in operation (``make mutant-eqcheck``, see tools/).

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

What was not shown
------------------

None of the three proofs finished, so 14, 91 and 105 rest on the arguments
above and stay listed as survivors. The job of 14 and 91 ran without
``race: hold``, which was added for 105 afterwards, and neither was run
again. The equivalence rule was seen to fail on mutant 98, which it found
different at ``u_search.u_history.u_macro.A_REN`` in 28 s. The testbench
ran with ``--only design,bench``: 15 of 15 items passed, 21 s for all
eleven runs, and the full mutant check was not run again.
