Windhover-BHA design review
===========================

The plan was reviewed before design work by working concrete cases through
it, and the architecture changes that followed were reviewed the same way.
Every finding below has a failing case that can be shown. The table gives
the fix now in the specification, or the reason for none, and the test or
run that must cover it. Runs are named as in the top-level testbench.

======= ============================================= ======== ============================================== =========================
ID      Failing case                                  Severity Fix                                            Covered by
======= ============================================= ======== ============================================== =========================
R1      A search reads the single-port signature      high     Signatures wait in a FIFO of                   runs "search" and
        memory in every cycle. A dwell that ends               ``ceil(pass / 320) + 1`` entries that drains   "workload"
        during a pass has no cycle to write its                between passes. The search latches the write
        signature, window reads collide too, and               pointer and count at its start and skips
        writes that land overwrite entries that                every pair whose older entry was overwritten.
        later passes still read.                               Window reads are served between passes.
R2      With a full history of period 200, a pass     high     The history is walked in age order from the    run "search" with
        pairs slots across the wrap of the ring, and           latched pointer, and a pair counts only if     T = 3, 24 and 200
        lag 512 pairs each slot with itself, gets no           both entries lie inside the history. Lag 512
        mismatch and wins.                                     has no pairs.
R3      The banks swap between two words of one       medium   Software owns the read bank until it writes    run "records"
        record that software is reading, so the                COMMAND.RELEASE. Records that find both banks
        record mixes two dwells.                               held are dropped and counted.
R4      BIST is entered in the cycle of a record      high     Entry and exit sequence with every A_MEN low   run "bist"
        write, which the macro forbids, and after the          for one cycle around each A_BIST_EN change.
        run the logger and the search resume on                Exit empties the banks and the history, marks
        March data.                                            the contents lost, and the windows answer with
                                                               ``apb_pslverr`` during the run.
R5      A 16-bit peak index wraps in a dwell longer   medium   Peak index of 24 bits. Metric and power are    run "records"
        than 65,536 symbols.                                   12-bit floating values to keep the record at
                                                               128 bits.
R6      A reset of one side corrupts an APB transfer  high     The crossing's data registers take no reset.   run "resets"
        in flight: ``presetn`` just after the core             ``apb_pready`` stays low after ``presetn``
        sampled a request makes a phantom access, and          until the acknowledge falls. Minimum reset
        ``rst_core_n`` during a read clears the data           lengths are derived in the specification.
        that pclk is loading.
R7      The correlator is disabled with half a        medium   A fill counter holds detection off until 270   run "acquire"
        header in its delay line and enabled later.            valid symbols have entered.
        The stale half gives a phantom detection.
R8      An asynchronous reset clears ``evt_valid``    medium   The event registers take no asynchronous       run "resets" and the
        and ``evt_data`` inside the demodulator's              reset and clear on a clk_core edge.            four-state reset check
        setup window.
R9      A north row of four macros leaves about       high     Three macros in the north row, word 3 of bank  floorplan check in CI
        43 µm for 109 north pins.                              0 on the east edge, a pin window of at least
                                                               400 µm west of the row.
R10     The outline is sized from plain flip-flops    medium   The outline is sized with every flip-flop      floorplan derivation and
        before the scan swap, so it comes out                  counted as its scan flip-flop, and accepted    floorplan check in CI
        0.080 mm² small and the north row no longer            only if the north row and pin window fit.
        fits.
N1      ``rst_core_n`` asserted just before an edge   medium   The assertion passes the synchronizer too.     run "resets"
        clears the event arbiter asynchronously and            ``early_rst_n`` clears the event registers
        changes the event registers' inputs inside             synchronously one cycle before ``core_rst_n``
        their setup window, so a corrupt event can             resets the rest of the core.
        reach the bus.
N2      After ``presetn``, an old access still        high     The core drops a waiting access when its       run "resets"
        waiting in the core answers a new transfer.            synchronized request falls, and the minimum
                                                               length of ``presetn`` lets it see the fall.
N3      No rule says which metrics above the          high     A DETECT event is sent only for a metric above run "acquire" and
        threshold send a DETECT event. Every one               the threshold and above every DETECT metric    run "events"
        floods the bus and the queue, and the first            of the previous 269 symbols. A later event
        one alone lets a false crossing hide the               replaces earlier ones, and the queue depth is
        header.                                                derived for such runs.
N4      A second peak or a dwell end during the       medium   The dwell maximum's segment values are held,   run "acquire"
        frequency estimate gives a record the wrong            copied with the record fields to a working set
        frequency.                                             at the boundary, estimated, then written. The
                                                               minimum dwell outlasts the estimate.
N5      Solid and checkerboard backgrounds never      medium   Six backgrounds, in which every pair of bits   BIST fault-injection test
        give bits an even distance apart different             of a word takes different values.              (tests/bist)
        values, so coupling and bridging inside a
        word escape.
======= ============================================= ======== ============================================== =========================

Release 1.1 area recovery
-------------------------

The plan for release 1.1 recovers area on a smaller outline while the
top-level testbench stays as it was in release 1.0. It was reviewed the
same way before the changes were made.

======= ============================================= ======== ============================================== =========================
ID      Failing case                                  Severity Fix                                            Covered by
======= ============================================= ======== ============================================== =========================
A1      A new survivor of the reworked correlator is  high     The held testbench alone must meet the mutant  ``--only coverage,mutants``
        killed only by a new testbench outside the             and coverage bars. A survivor that the bars    on the 1.1 RTL, and
        held one. That testbench counts in an                  allow is argued in the README, and one that    ``--release`` on the 1.1
        ordinary run but not at a release, so the              breaks a bar is a listed miss. The sign-off    build (runs/15_release)
        release check fails.                                   configuration names no extra testbench.
A2      The frequency estimator's operands are        high     Every changed unit is proved equal to its      unit equivalence runs
        trimmed and the estimate moves by 1 to 4 LSB,          release 1.0 form. The correlator, whose        (runs/10, runs/13), and
        which the testbench's tolerance of 4 LSB               registers no longer pair one to one, is        the correlator compare
        accepts, so every check passes on a changed            compared cycle by cycle with its 1.0 module    bench with its planted
        function.                                              from the same stimulus, extreme operands       one-LSB difference
                                                               included.                                      (runs/13)
A3      The peak's held set and the frequency         high     Both sets stay, since they are the minimum     run "records" of the held
        estimator's working set are merged. The                that the specification's section on the peak   testbench; no area is
        estimate of a closed dwell runs for up to              and the frequency derives.                     counted from this
        about 200 cycles while the next dwell's first                                                         candidate
        qualified symbol reloads the held set.
A4      Spare scan flops with tied inputs break the   medium   No spare cells in release 1.1. A later         none
        scan check, a spare flop without a clock is            metal-only change is planned separately.
        an unconstrained endpoint, and spare cells
        serve no function.
A5      The worst hold slack of release 1.0 is the    medium   The flow constraints give the resets of the    hold slack of the shift
        removal check from ``presetn`` in shift mode           shift mode their removal checks with a 50 ps   mode at the fast corner
        at the fast corner, which the flow never               margin, so layout repairs them.                in runs/14_clean_signoff
        repairs. The smaller outline moves the APB
        logic and the check fails.
======= ============================================= ======== ============================================== =========================

Release 1.2 workload and grid
-----------------------------

The plan for release 1.2 makes the workload the power virus of the
requirements, with a period search over a full signature history, judges
the grid's current density and gives each surviving mutant a test. It was
reviewed the same way before the work started.

======= ============================================= ======== ============================================== =========================
ID      Failing case                                  Severity Fix                                            Covered by
======= ============================================= ======== ============================================== =========================
V1      A search started with N = 512 loses one valid high     The power window holds whole searches, each    the workload run's pass
        entry for each signature written, one every            started with N = 512, back to back. No period  and V assertions, and the
        320 cycles, so only its first pass has                 qualifies in the window, so every pass runs.   signature reads per cycle
        V = 512 and it ends after about 29 of 32               The testbench asserts each search's pass count in the window
        passes. A period that qualifies ends it                and each pass's V as the overwrite rule gives  (runs/17_workload_power)
        after the first pass. An assertion of 32               them.
        full passes fails in every run, and the
        search barely loads the memory.
V2      A start sequence in every minimum dwell fills high     Nearly every delay-line bit toggles in every   the delay-line toggle
        270 of its 320 symbols. With a random                  cycle of the window, the start sequences       share of the window
        reference only about 58% of the delay-line             included. The reference and the samples have   (``make window-activity``,
        bits toggle, so the hot spot at segment 6              signs that alternate on every symbol, and      runs/17_workload_power)
        would be signed off at a lighter load.                 every dwell still closes with a qualified
                                                               peak and a frequency estimate.
V3      A row of the analysis' current files gives    high     Widths and cut counts come from the final DEF  the current-density check
        two nodes and a current in amperes. A via row          and the kit's LEFs, currents are converted to  and its planted over-limit
        stands for a whole array, so one cut per row           mA and scaled by 1.25, a via array's current   rail segment
        is ten times too strict, and no TopMetal2 row          is shared among its cuts, and each tap's       (``make own-checks-fail``)
        inside a tap carries current.                          current is the sum of the TopVia2 rows under
                                                               it.
V4      A mutant holds ``apb_prdata`` at 0x40000000   medium   The interface gives the value of               the testbench's check of
        while the slave is idle. A port shows it, so           ``apb_prdata`` outside a read's data phase,    ``apb_prdata`` in every
        no proof can pass, and the interface fixes no          as the RTL drives it, and the testbench checks pclk cycle
        idle value, so no test may check it.                   the port in every pclk cycle.
V5      A mutant raises A_REN of one record memory    medium   A survivor with neither a test nor a proof at  the survivor list in the
        while it is idle or written. No port shows             the ports stays listed with its argument. The  README and
        it, but the equivalence job compares the               negative count without reset is killed by a    runs/16_mutant_survivors
        macro pins, so a proof cannot succeed.                 test that writes REF, resets the core alone
                                                               and checks a metric without a new REF write.
======= ============================================= ======== ============================================== =========================

Release 1.3 scan output gating ECO
----------------------------------

The plan for release 1.3 gates each ``test_scan_out`` bit with
``test_mode`` by a functional ECO on the routed release 1.2 database. It was
reviewed in operation, at mode changes and against the budgets before the
work started.

======= ============================================= ======== ============================================== =========================
ID      Failing case                                  Severity Fix                                            Covered by
======= ============================================= ======== ============================================== =========================
E1      The base configuration lists                  high     The ECO's configuration takes                  the ECO's equiv and rtl
        ``test_scan_out*`` among the inserted ports,           ``test_scan_out*`` out of the inserted ports   checks, and the same
        whose outputs are not compared, so an ECO              and holds ``test_mode`` at 0. The              configuration failing on
        configuration that keeps it passes an                  specification states that this proof holds     the release 1.2 layout
        ungated netlist too. Holding ``test_mode``             with ``test_mode`` low only and names what     (``make
        at 0 to compare the port drops the                     covers it high. The base configuration still   eco1-fail-on-base``,
        test-mode side of the reset bypass from                compares with ``test_mode`` free.              runs/20_scan_out_eco)
        the whole comparison.
E2      The floorplan and scan check follows a chain  high     The check runs on the ECO's DEF and steps      the check on the ECO's
        through buffers, inverters and delay cells             through a gate's data pin only where the       DEF, and failing on a
        only, so on the ECO's layout no chain runs             gate's other input is on the ``test_mode``     gate whose other input is
        from input to output. By default it reads              net or behind buffers from it.                 on the scan enable net
        the placed DEF, which would only judge the                                                            (``make
        release 1.2 placement again.                                                                          eco1-own-checks-fail``)
E3      ``test_mode`` already drives the reset        medium   One new buffer on the buffered ``test_mode``   the electrical check on
        bypass selects through its port buffer, so             near the north test pins drives the eight      the ECO's layout and the
        eight more gate inputs break the fanout                gates, each ahead of its port buffer. The      frozen figures
        limit of 8. A gate in place of a port                  specification counts nine added cells.         (runs/20_scan_out_eco)
        buffer removes a start cell, which breaks
        the frozen placement.
E4      A gate wired to ``test_scan_en`` by mistake   medium   The ECO's copy of the scan shift test lowers   the capture step on the
        passes every planned check, because the                ``test_scan_en`` after the shift with          ECO's netlist, and
        testbench keeps the scan enable low, the               ``test_mode`` high and the clocks stopped,     failing on all eight
        shift test holds both controls high, and               and checks that each port still shows its      ports of a copy gated by
        the four-state check and the equivalence               chain's last bit, which the last shifts set    the scan enable
        hold both low. On the tester the first                 to 1 in every chain.                           (``make
        bit of every chain is then lost.                                                                      eco1-own-checks-fail``)
E5      The router moves neighbouring wires and       medium   Each bound is the edit plus a stated           the frozen figures
        clock trunks, and refilling and antenna                allowance for antenna diodes and rerouted      against their goals
        repair add cells, so bounds taken from the             neighbours, derived in the specification.      (runs/20_scan_out_eco)
        edit alone fail and there is no SIGNOFF                The comparison leaves filler cells out, so
        PASS.                                                  refilling needs no allowance.
======= ============================================= ======== ============================================== =========================

Release 2.0 speed grade
-----------------------

The plan for release 2.0 signs the one layout off at 115 MHz and at a new
130 MHz grade, inside the outline of release 1.0, with the testbench held
at release 1.3 and the 1.3 ECO taken into the flow. It was reviewed in
operation, at mode changes and against the budgets before the work started.

======= ============================================= ======== ============================================== =========================
ID      Failing case                                  Severity Fix                                            Covered by
======= ============================================= ======== ============================================== =========================
S1      ``make test`` applies the ECO's bench patch   high     One change holds the held bench, the gating    ``.ci/run`` from a fresh
        to the held bench, which already holds its             in scan stitching and the removal of the       clone (runs/26_release),
        ``test_scan_out`` check, so the patch is               ECO's targets from ``make test`` and ``make    and ``make
        refused and CI fails. Until scan stitching             signoff``. The planted ``test_scan_out``       scan-out-plant``: each
        gates the port, the base configuration's               cases run on the held bench directly.          planted copy caught at
        gate simulation fails on the final netlist                                                            the first clk_core edge
        with the held bench.                                                                                  (runs/23_gating_in_flow)
S2      The REF readback from ``u_ctrl.ref_addr``     medium   A multicycle path of 2 (hold 1) from           the held bench passing
        to ``u_ctrl.reg_rdata`` has two cycles by              ``ref_addr`` to ``reg_rdata`` with its         with the assertion at
        the state machine but is timed in one; at              reason, which leaves the one-cycle REF write   both periods, ``make
        7.692 ns it would miss by about 0.67 ns and            path timed. The assertion ``ref_two_cycles``   ref-wait-plant`` (stopped
        cost repair buffers in the correlator or an            in ``whb_ctrl`` ends the simulation if         at the first REF read),
        RTL stage.                                             ``reg_rdata`` takes REF data one edge after    and the path's slack at
                                                               ``ref_addr`` changed.                          7.692 ns
                                                                                                              (runs/25_clean_signoff)
S3      Every layout since release 1.1 ends global    medium   The edge was cleared at its cause: every       each run's global-route
        route with one edge one track over, so a               overflowing edge lay under a TopMetal1 strap,  overflow (runs/22, 23,
        rule of no overflow before detailed routing            whose via stack leaves 3 vertical tracks, and  24 and 25)
        never lets a 130 MHz layout route.                     global placement now keeps the cell density
                                                               under the straps at 40% or less.
S4      A rebuild of release 1.3 at its commit        medium   No change. Without a lock beside the checkout  ``signoff lock`` in a
        beside a lock that holds the 2.0 bench and             the lock check is not applicable, and the      fresh clone at b477a83
        limits fails the lock check.                           README's rebuild recipe holds.                 with no lock beside it:
                                                                                                              ``LOCK N/A``
                                                                                                              (runs/26_release)
S5      With the ECO's configuration retired, no      medium   windhover_bha_130 holds ``test_mode`` at 0     the 130 MHz
        equivalence run compares ``test_scan_out``.            and compares ``test_scan_out``;                configuration's equiv and
                                                               windhover_bha keeps ``test_mode`` free, so     rtl checks on all 110
                                                               the reset bypass is still compared. Both       outputs, and both failing
                                                               judge the one netlist.                         on a copy without one
                                                                                                              gate (``make
                                                                                                              equiv-130-fail``,
                                                                                                              runs/25_clean_signoff)
======= ============================================= ======== ============================================== =========================

Release 2.1 virus workload
--------------------------

The plan for release 2.1 makes the workload a virus for the correlator's
arithmetic as well as its delay line, measures it by register group,
compares it with two other stimuli and signs the drop and the grid's
current density off again at both grades. It was reviewed the same way
before the work started.

======= ============================================= ======== ============================================== =========================
ID      Failing case                                  Severity Fix                                            Covered by
======= ============================================= ======== ============================================== =========================
P1      Samples drawn at random over the whole range  high     The random stimulus (``+test=workload          the three stimuli's power
        have a mean power of about 10,900 in every             +stimulus=random``) keeps the virus's levels,  runs with their windows
        dwell. The detector sees no step at symbol             dwells and lead before each mark, and draws    and dwell checks passing
        320, boundaries fall at random or never, the           only the reference words and each sample's     (runs/27_virus_stimuli)
        bench stops on its dwell checks before                 signs within the dwell's level at random.
        ``window_end_ns``, and the comparison has no
        power window.
P2      Rows by the stages of the latency table       high     ``make window-activity`` has one row for each  the register group rows at
        miss the RTL's registers, which hold the               register group of the specification (Power     both grades, and the check
        rotated sums ``sum_s`` and ``sum_t``, their            virus) with its release 2.0 rate and its       failing on the activity of
        copies, ``power[k]`` and the metric, with no           floor. The reference keeps 13 negative parts   the release 2.0 workload
        register for a square. The sums already                in every segment, so the sums stay at their    (runs/27_virus_stimuli,
        toggle in every cycle under release 2.0, so            highest rate while the levels move their       runs/28_clean_signoff)
        a row on them can't fail there, and a virus            magnitudes.
        that shifts their magnitude can lower them.
P3      The lock still holds the bench, so the first  medium   The lock holds only the two grades' limits,    the lock check in CI on
        bench change fails the lock check of both              and the locked row is gone from the bench's    the changed bench
        grades in ``make test``.                               pending list.                                  (runs/29_release)
P4      Neither ``[power]`` table names its run, and  medium   Both grades name the run ``test=workload``.    the power run named in
        with the release 2.0 workload kept beside              At 130 MHz the grade's design description      each grade's sign-off
        the virus two runs can match "workload". The           adds ``+period_ns=7.692`` to every run, so     report, the bench's 12 runs
        bench has 11 runs, so the two fill the                 the name there carries it                      and their times
        ceiling of twelve.                                     (``test=workload,period_ns=7.692``). The       (runs/28_clean_signoff)
                                                               release 2.0 workload is the run ``steady``.
                                                               The comparison stimuli are plusargs of the
                                                               workload run, each in its own output folder.
======= ============================================= ======== ============================================== =========================

The review also found sound, without a change: the registers' widths at
full-range samples (the metric stays below 466,560 in 20 bits, the
detector's averages within 20 and 24 bits), the delay line's 95% floor with
each part alternating within one complement pair, the bench's time with
twelve runs, the event queue at one DETECT event per 270 symbols, the drop
(about 4.5 times the power to reach 2% at 1.25 times) and the current
density (0.629 of the limit at 130 MHz in release 2.0). The virus sends
runs of DETECT events of up to about 270 cycles on its rising levels, which
the review did not cover. They stay within the 960 cycles that the queue
holds, and the workload run checks every queued event against the model.

Release 2.2 spare cells
-----------------------

The plan for release 2.2 puts spare-cell clusters and a metal revision into
the base layout, with every port behaving as in release 2.1, as the base
for a metal-only change that adds a DETECT interrupt. It was reviewed from
the requirements, the plan, the flow and scan scripts and the sign-off
command's rules before the work started.

======= ============================================= ======== ============================================== =========================
ID      Failing case                                  Severity Fix                                            Covered by
======= ============================================= ======== ============================================== =========================
M1      Every spare input tied and every output       high     A pin table for the spare flip-flop (D on the  the floorplan and scan
        open, with the spare flip-flops on the clock           cluster's tie, CLK on clk_core before the      check with every scan
        tree and in the chains. A flip-flop with CLK           tree, SCE and RESET_B on ``test_scan_en`` and  flip-flop on a chain, the
        tied stops stitching, one with SCE tied loads          the core reset before the planned trees, SCD   scan shift test at the new
        its D in shift and breaks its chain, and one           and Q by stitching, Q_N open), ``dont_touch``  lengths, shift hold at
        with RESET_B tied leaves a change to hang              on the spare and revision cells and the tie    the fast corner, and the
        two flip-flops on a reset tree at its fanout           and revision nets only, and a spare check pin  spare check failing on SCE
        limit. ``dont_touch`` on their nets would              by pin                                         on a tie and on RESET_B
        also hold the clock, scan enable, reset and                                                           off the core reset
        chain nets from hold repair.                                                                          (runs/32_clean_signoff)
M2      ``u_ctrl`` has no region, so clusters fixed   high     The u_ctrl clusters and the revision ties are  the spare check's
        before global placement "near u_ctrl" would            placed after global placement at the placed    distances from
        stand far from its interrupt and read-data             centroids of the interrupt and read-data       ``irq_core``,
        registers and move it in each rebuild.                 registers and fixed before legalization. The   ``irq_status`` and
                                                               change is mapped from the final DEF.           ``reg_rdata[5]``
                                                                                                              (runs/32_clean_signoff)
M3      Nothing shows that the base can take a        high     Each cluster has a delay cell and an antenna   the trial of the planned
        metal-only change. Hold and antenna repair             diode, and a trial of the planned change runs  change (runs/31_eco_trial)
        need cells, and ``[frozen]`` with base                 once as a metal-only script on a copy of the
        layers kept rejects every new one. A new               final database, judged with ``[frozen]``
        flip-flop feeding ``irq_core`` through two             keeping the base layers, outline and pins.
        gates can fail hold at the fast corner.
M4      The doubled TopMetal1 straps cap the cell     medium   The clusters' cells stand in the gaps between  the strap density report
        density under them at 40%, clusters fixed              strap zones where they fit one, the flip-flops and the global route
        before global placement escape the cap, and            under the doubled straps span one zone, and    (runs/30_spare_cells,
        a 150 µm grid at one phase to the straps               spare cells count in the density under the     runs/32_clean_signoff)
        would put every correlator cluster under a             straps.
        strap's via stack.
M5      The shift test loads ones for its last 1,100  medium   The ones fill is the longest chain of the      the scan shift test with a
        shifts, and the spares take the chains past            chain report and 64 more, the checker fails a  1 last on all eight chains
        that, so a chain could end on a 0 and hide a           chain that ends on 0, and the planted case     and the planted case at 8
        gate on the scan enable. The planted case              requires 8 of 8 ports.                         of 8 ports
        accepted any count of ports.                                                                          (runs/30_spare_cells)
======= ============================================= ======== ============================================== =========================

The review also found sound without a change: the size check reads the
synthesized netlist, the structure check judges constant outputs only at
ports and takes tie-driven inputs as driven, the equivalence and RTL
checks see a spare flip-flop as a register that reaches no compare point
with the scan enable at 0, a constant D in one domain gives the crossings
check nothing, the spares fit the outline, and their clock pins add well
under 1 mW. The base layers are compared by cell and place, so a change may
rename a spare. The review did not foresee two things that the layout
showed. A 150 µm grid that skips the points in the macros leaves cells in
the channels and along the edges up to 340 µm from a spare, so clusters
are added there and the pitch is 140 µm. And the core reset reaches the
registers in both polarities, so the spare flip-flops' reset must be
traced through buffers alone.
