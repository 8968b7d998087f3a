Memory BIST exit cycle
======================

A record whose dwell ended close to the end of a BIST run could be lost,
and a run with five or more dwells could fire the ``u_search.fifo_room``
assertion in the cycle after ``test_bist_done`` rose. Both came from the
exit cycle of the controller, which lowered ``bist_stop`` on the edge that
raised ``bist_clear``. In the next cycle the units ran again while the
clear emptied them:

- the logger accepted a record at the old ``write_count`` while the clear
  reset it, so the record was neither in the write bank nor in DROPS;
- the search unit, its port free again, wrote an entry that the FIFO had
  taken during the run into history slot 0 while the clear reset the
  pointers, and the assertion, disabled only while ``bist_stop`` was high,
  saw a push into the full FIFO;
- record and signature window reads could be issued in that cycle.

Fix
---

``bist_stop`` now falls one edge after ``bist_clear``, so the units accept
nothing in the cycle in which they are cleared, and the logger sends no
signature for a record that BIST drops. A record that completes in the
first cycle after ``test_bist_done`` rises is therefore dropped, counted
and reported like every other record of the run, and its signature never
reaches the history. The FIFO takes at most the one signature that is on
its way when a run starts, so ``fifo_room`` is now checked in every cycle,
BIST included. The logger and the search unit are the only readers of
``bist_stop`` and ``bist_clear``.

Tests
-----

``make bist-exit`` runs the top-level bench's test ``bist_exit`` in two
cases with the simulator (``tests/bist/exit_cases.txt``). They stay out of
the sign-off bench, whose twelve runs have no room for 2 million more
cycles.

``sweep``
    One run with BISTCFG = 0 for each offset from 1 to 60 cycles between
    the symbol that marks the last boundary and the rise of
    ``test_bist_done`` (the bench's offset is one less than a count that
    starts at the cycle after the boundary symbol). The run length is
    checked to be the same every time. After each run the record must be
    in exactly one place: in the write bank with its signature in history
    slot 0, or in DROPS with its DROP event, IRQ_ST.DROP and no signature.
``six_dwells``
    Five dwells during the run, 323, 351, 327, 330 and 330 symbols apart,
    and one more at offset 48, with the assertions on, then the same
    record check and a check that the history holds no signature of the
    run.

Both cases were run on the RTL before the fix (commit 3746a7d with that
commit's ``rtl/``) and after it (commit 7e19d54), on the present bench:

=========== ============================================ ==============================
Case        Before the fix                               After the fix
=========== ============================================ ==============================
sweep       fails: offset 47 record lost (WRCOUNT 0,     passes: written 1 to 46,
            DROPS 3, no DROP event); from offset 49 on   dropped 47 to 60, 44 s
            a signature of the run in history slot 0
six_dwells  fails: ``u_search.fifo_room`` at the edge    passes, 4 s
            after ``test_bist_done`` rose, and a
            signature of the run in history slot 0
=========== ============================================ ==============================

Lines of the sweep before the fix::

    [bist_exit] 13973.5 us: offset 46: boundary symbol at edge 1606175, test_bist_done rose at edge 1606221, record written
    ERROR 14262903.300 ns edge 1640168 [bist_exit] record of the dwell that closed 47 cycles before test_bist_done rose is lost: WRCOUNT 0, DROPS 3, 0 DROP events, signature slot 0 267e
    [bist_exit] 14553.2 us: offset 48: boundary symbol at edge 1672960, test_bist_done rose at edge 1673008, record dropped
    ERROR 14842643.300 ns edge 1706836 [bist_exit] signature slot 0 read 00003d4a, model ffff
    [bist_exit] 18031.6 us: offsets 1 to 60: dropped 48-60; written 1-46; lost 47; in both places none

and of ``six_dwells``::

    ERROR: rtl/whb_search.sv:88: [ProcAssertFail] concurrent assertion failed
           Time: 874621940  Scope: windhover_bha_tb.dut.u_search.fifo_room

The bench's reference model takes the outcome of the last record of a run
from what the bench reads back, because the specification leaves it to the
record's completion cycle, which the model does not follow. Every other
record of the run must be in DROPS. The sign-off bench (twelve runs) and
``make bist-faults`` pass on the fixed RTL. ``make bist-exit`` runs the two
cases at 115 MHz. Run by hand with ``+period_ns=7.692`` in the clone of the
release's clean run (runs/36_clean_signoff.rst), both passed as well, with
the same outcome for every offset (written 1 to 46, dropped 47 to 60).
