Correlator area for release 1.1
===============================

Release 1.0 synthesized the correlator to 22,919 of 38,709 cells, against
a plan of 14,500. Its 544-bit REF store, the 17-word readback and the
negative-part counts sat beside the register file and formed a routing
hub, and the worst register-to-register setup path of the clean run
started there (``u_correlator.ref_word[3][12]`` through segment 2's tap
selection and adder tree to ``sum_t[7]``). This record gives the RTL
changes that release 1.1 makes to the correlator, what each gave in
synthesis, and how each was shown to leave the ports as in release 1.0.

Every figure comes from ``make synth`` (or the same synthesis script with
a count by sub-block) on the branch's RTL, with the 1.0 figures from the
clean build of runs/08_clean_signoff.rst.

Changes kept
------------

======================================= ========== ========= ====================================
Change                                  Commit     Corr.     Shown by
                                                   cells
======================================= ========== ========= ====================================
release 1.0                             a18273e    22,919
REF store in the segments, readback     6d237c1    23,014    unit equivalence with release 1.0,
along the segment chain                                      38 s
one clock gate for each segment's part  ced5a42    21,790    unit equivalence with 6d237c1, 66 s
of a REF word (26 gates)
negative counts in the segments, one    ea3bb5a    21,630    compare bench
tap per cycle
14-bit squares, 18-bit ten-way sum      90c47e2    21,301    compare bench
======================================= ========== ========= ====================================

The readback along the chain costs 95 cells over the 17-word mux, which is
the price of taking the REF bits out of the hub. The gates remove the hold
multiplexer of every REF flip-flop. The segment counts remove the 54-bit
ten-way select of all REF bits and the shared popcount, which were the
last gather of the REF bits at the correlator's top. The frequency
estimator, which did not change, moved between 1,842 and 1,983 cells over
these runs with the logic around it, so a difference of less than about
150 cells between two runs is within that spread.

Synthesized cells by unit
-------------------------

============ ============ ==================
Unit         Release 1.0  Branch (90c47e2)
============ ============ ==================
correlator   22,919       21,301
search       3,751        3,658
detector     2,199        2,199
logger       2,987        2,976
apb_bist     1,123        1,096
ctrl_events  5,442        5,209
other        288          285
total        38,709       36,724
============ ============ ==================

The registers stay at 7,262, and the cell area falls from 1,391,794 to
1,376,428 µm². The units outside the correlator changed no RTL, and their
counts moved with the optimization across unit borders.

Within the correlator the segments hold 14,097 cells, 540 REF flip-flops
and 100 count flip-flops among them, the top of the correlator 4,682
(4,918 before the squares were narrowed) and the frequency estimator
1,842. Setting the squares to zero in a trial build took 1,730 cells out
of the top, so the twenty squares are about 86 cells each.

Timing
------

``build/synth/worst_slack.txt`` gives -1.173 ns worst and -39.6 ns total
negative setup slack, against -1.036 ns and -71.6 ns in release 1.0. The
worst path lies in the frequency estimator, from ``u_freq.step[4]`` to
``u_freq.product[15]``, whose RTL did not change. Its slack moved between
-0.53 and -1.19 ns over the trial builds of this work. The worst
correlator path outside the estimator ends at ``held_time[32]``
(-0.111 ns), and the segment paths that start at a REF flip-flop and end at
a segment sum were between -0.09 and -0.40 ns over the trial builds. In
release 1.0 the worst synthesized path was in the detector.

Changes tried and dropped
-------------------------

Each trial was built beside the variant it replaced, in the same state of
the other changes. The squares were tried on release 1.0 with 16-bit
squares (22,919 cells), where the kept 14-bit product of the synthesizer
gave 22,738.

============================================ ============ ==================================
Trial                                        Corr. cells  Built against
============================================ ============ ==================================
reference bits as single-bit operands of     23,803       1.0 counts, store in the segments
each adder tree, no counts                                (22,619)
serial counts with a 27:1 select by index    22,749       same (22,619)
and a busy flag
squares of the magnitude, 7 by 7 bits        23,051       14-bit product (22,738)
square of the ones' complement with a        23,383       14-bit product (22,738)
correction row
partial products of the 7 low bits written   23,330       14-bit product (22,738)
out, less the sign row
one 15-bit expression for both squares of    22,863       14-bit product (22,738)
a segment
15-bit squares, exact for -128 as well       21,311       14-bit product (21,051)
sign bits of the tree operands moved into    22,483       two's complement operands
one constant                                              (22,564), no change in segments
clock gates for the DETECT data and the      21,399       ced5a42 (21,790)
pending boundary time
clock gate for the held metric and time      21,085       same without it (21,051)
============================================ ============ ==================================

The gates for the DETECT data and the boundary time paid, but the unit
equivalence check stayed undecided for 14 minutes against the previous
commit, and the change is not needed for the hub, so it was left out. The
held peak set and the frequency estimator's working set were left as they
are, because both are the minimum that the specification derives.

Equivalence
-----------

``make correlator-equivalence`` proves a synthesis of the correlator unit against
the extracted release 1.0 RTL (``tests/unit/r10``, from
``scripts/extract_r10.py``), or against the RTL of another commit. The
first proof ran on four threads and the others on one, each with a limit
of 900 s.

=============================== ======================== ========= ==========
Candidate                       Golden                   Verdict   Time
=============================== ======================== ========= ==========
release 1.0 RTL                 release 1.0              proved    13 s
6d237c1                         release 1.0              proved    38 s
ced5a42                         6d237c1                  proved    66 s
ced5a42                         release 1.0              undecided 900 s
90c47e2                         ced5a42                  undecided 900 s
planted copy of ced5a42         ced5a42                  differs   41 s
=============================== ======================== ========= ==========

The planted copy inverts bit 0 of ``ref_rdata``, and the check reports a
difference at that port and fails.

The first proofs of the chain ran on four threads. The same job proved
the store in 62 s once and stayed undecided after 14 minutes the next
time, and it proved in 65 s on one thread, which the rule now uses. Two
job settings were added with the gates. The check reads a clock gate as
the enable of its flip-flops, and it takes no clock edge to fall at the
end of the reset. Without the second it reported a difference at
``ref_rdata[0]`` in frame 18, because with the reset released at a clock
edge every gated REF word loads the write data, its gate being open in
reset. In the block ``core_rst_n`` leaves reset one edge after
its synchronizer, so no edge falls at its release.

The counts of ea3bb5a differ from those of release 1.0 for 27 cycles after
a REF write, and the squares of 90c47e2 differ only for sums outside ±108.
Neither shows at a port, but the check pairs the designs through their
registers and cannot follow either, so the compare bench judges both.

Compare bench
-------------

``make unit-compare`` runs ``tests/unit/correlator_compare_tb.sv`` on four
seeds. The bench drives the correlator and its release 1.0 form from the
same inputs and compares every port on every falling edge, the metric of
every qualified symbol, and every segment sum 40 cycles or more after a
REF write. Each seed runs REF reads of all 32 addresses after reset, after
writes of all 17 words and of the 15 addresses past them, traffic of 60
dwells with writes (1 to 30 cycles apart), enable changes, threshold
changes and headers with a frequency offset, symbols that drive every
segment to +108, -108 and 0, a reset during a count, and 60 more dwells.
A seed fails when the stimulus misses an extreme sum, a DETECT event or a
summary. On 90c47e2::

    run_cases: ok  seed2                        expect pass                        1.4 s
    run_cases: ok  seed1                        expect pass                        1.4 s
    run_cases: ok  seed4                        expect pass                        1.4 s
    run_cases: ok  seed3                        expect pass                        1.5 s
    run_cases: all 4 cases behaved as expected

    compare: 92709 cycles, 1637956 checks, 367 DETECT events, 122 dwell summaries
    compare: REF writes 958 in range, 70 past word 16; reads 49780 in range, 42929 past word 16
    compare: qualified cycles with S = 108, -108, 0: 16313 16284 46051; T: 16302 16284 45844; full metric 248

``make unit-compare-plant`` copies the RTL with ``scripts/plant_compare.py``
so that a plusarg adds one LSB to the metric or to the frequency estimate,
and passes only when the bench fails for the planted signal::

    run_cases: ok  unplanted                    expect pass                        1.2 s
    run_cases: ok  metric_lsb                   expect fail:mismatch_det_data      1.7 s
    run_cases: ok  freq_lsb                     expect fail:mismatch_peak_freq     1.9 s
    run_cases: all 3 cases behaved as expected

The metric case first differs inside (``metric 0x7c5`` against ``0x7c4``
at cycle 467) and at the port one cycle later in ``det_data``. The locked
bench accepts a frequency estimate within 4 LSB, so only this bench shows
a one-LSB change there. A trial copy whose count stopped one tap early
failed at cycle 203 on the segment sums, and one whose sums were offset
out of range failed the new ``sum_range`` assertion.

Locked bench, coverage and mutants
----------------------------------

The locked bench passes on 90c47e2::

    signoff run signoff/windhover_bha.toml --only design,bench --out build/so_bench -j 4
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 83 s
    figures: bench_throughput_msps=115.01 bench_detect_latency_cycles=11

Coverage and mutants, judged by the locked bench alone, pass their bars::

    signoff run signoff/windhover_bha.toml --only coverage,mutants --out build/so_mut -j 4
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  mutants      2 of 2 items passed, 491 s

Lines cover and branches reach 96.4%. All 30 mutants of the first draw
are caught, and 15 of 20 in control logic (75%, at least 70%). Three of the
five survivors are those of release 1.0 (the pending boundary reloaded
every cycle, the write-through read of logger bank 7, the BIST pin edge
register without reset). Two are new:

- survivor 101, ``u_correlator.g_segment[2].u_segment.negative_i`` never
  reset. The simulator starts every register at zero, which is the reset
  value, and every REF write clears the count. Only a power-up to another
  value without a REF write before the first qualified metric would show.
- survivor 98, ``test_mode`` inverted in the APB reset synchronizer
  (``whb_core_reset.sv`` line 31), drawn anew because the correlator's
  segments now take ``rst_n``. With the mutant the reset follows its port
  without the two synchronizer stages, which changes only when within a
  pclk cycle the reset is released.

The top-level equivalence check of the synthesized netlist with this RTL
(``make equivalence EQUIV_NETLIST=build/synth/windhover_bha.v``) proved the two
equal in 13 s, and the four-state reset check (``make xcheck``) passed both
its cases. The sign-off rtl check could not run, because it reads the final
layout (``build/layout/6_final.def``), which was not built::

    ERROR rtl          0 of 1 items passed, 0 s
            error run: files.def: there is no file build/layout/6_final.def

Not checked
-----------

The layout was not built from this RTL, so the effect on routing, on the
clock tree (26 more gates, 34 in all, from 10 to 32 flip-flops each) and
on the placed cell count is not known, and neither the sign-off rtl check,
the equivalence of a placed netlist nor the gate-level simulations ran.
The unit equivalence check did not prove the last two changes against any
golden, so they rest on the compare bench. The README's list of mutant
survivors still names the three of release 1.0.
