# Windhover-BHA

Windhover-BHA is the beam-hopping illumination analyzer of a satellite
carrier-monitoring receiver. It follows the demodulator's timing recovery on
a beam-hopping DVB-S2X downlink, takes one complex symbol per cycle at up to
115 Msym/s, or 130 Msym/s in the faster speed grade, marks dwell
boundaries, finds superframe headers with a 270-tap correlator, logs one
128-bit record per dwell, searches the dwell sequence for the hopping
period, and reports on a 64-bit event bus and over APB. It is
one flat block in IHP SG13G2 with ten SRAM macros, full scan, clock gating
and a March memory BIST.

![Final layout](doc/layout.png)

## Targets and results

Every figure is that of release 2.3, one layout with spare cells and a
metal revision, signed off at 115 MHz by the configuration windhover_bha
and at 130 MHz by windhover_bha_130, and comes from the clean run of
[runs/36_clean_signoff.rst](runs/36_clean_signoff.rst) unless another
record is named. That record also gives the figures of release 2.2 beside
them.

| Target | Limit | 115 MHz grade | 130 MHz grade |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C, 250 ps setup uncertainty, 5% OCV | slack >= 0 at 8.695 ns, and at 7.692 ns | +1.218 ns | +0.215 ns |
| hold, 50 ps uncertainty, every corner and mode | slack >= 0 | +0.088 ns (fast) | +0.088 ns (fast) |
| pclk 50 MHz asynchronous, scan shift 25 MHz | met in func and shift | met | met |
| I/O budgets: samples 3.5 ns in, events 4.3 ns out, APB 9 ns | as specified | met (sdc, slack) | met (sdc, slack) |
| clk_core insertion delay, every corner (own check) | at most 3.0 ns | 1.658 ns (slow) | the same layout |
| clk_core skew, every corner, macro clock pins included (own check) | at most 0.6 ns | 0.417 ns (slow) | the same layout |
| static IR drop at 1.25 times the power-virus workload's power | at most 2% per rail | 0.409% (VSS), 0.347% (VDD), at 83.49 mW | 0.462% (VSS), 0.392% (VDD), at 94.21 mW |
| grid current density at 1.25 times that power (own check) | technology LEF's DC average limits | at most 0.616 of the limit (Metal1) | at most 0.696 of the limit (Metal1) |
| throughput, workload run | 115 Msym/s at 8.695 ns, 130 Msym/s at 7.692 ns | 115.01 Msym/s | 130.005 Msym/s |
| last header symbol to its detection event | at most 12 cycles | 11 cycles | 11 cycles |
| memory BIST on the final netlist | passes | passes | passes |
| die area (locked goal) | at most 2,958,200 um2, the outline of release 1.0 | 2,899,157.18 um2 (1,936.80 x 1,496.88 um) | the same layout |
| starting utilization, outline 1.3 : 1 | 52% | 51.93% (53.31% with the spare cells), core 1,916.64 x 1,474.20 um | the same layout |
| scan | eight chains shifted on the final netlist, with the capture step | passes | the same netlist |
| size | about 32,000 cells | 34,980 synthesized (standard cells), 47,416 placed without fill, 2,644 of them spare cells and revision ties | the same layout |
| spare cells for a metal ECO (own check) | a spare of each kind within the reach of every cell, twice the planned ECO at its registers | 122 clusters, at most 158 um from a cell (reach 180 um); the planned ECO's trial in metal alone passed on the release 2.2 layout ([runs/31](runs/31_eco_trial.rst)) | the same layout |
| `test_scan_out` in operation | 0 while `test_mode` is low | testbench check in every clk_core cycle on the RTL and the netlist | proved equal to the RTL's 0 with `test_mode` held low (110 of 110 outputs) |

The worst setup path at 7.692 ns runs from the clock pin of record bank 0
word 0's SRAM to its read register (6.780 ns from `A_CLK` to `A_DOUT[0]`),
as in release 2.2, and the REF readback, timed in two cycles, has
+6.733 ns over its two periods (`make ref-readback-slack`).

### Placed cells by origin

| Origin | Release 1.0 | Release 1.1 and 1.2 | Release 1.3 | Release 2.0 and 2.1 | Release 2.2 | Release 2.3 |
|---|---|---|---|---|---|---|
| synthesized logic still in place | 37,360 | 34,788 | 34,788 | 34,617 | 34,870 | 34,450 |
| tie cells, one for up to eight pins within 100 um | 851 | 964 | 964 | 931 | 948 | 953 |
| port buffers | 188 | 188 | 188 | 188 | 188 | 188 |
| planned trees of the scan enable, the reset and the gate enables | 1,187 | 2,221 | 2,221 | 2,426 | 2,651 | 2,614 |
| design repair (slew, load, fanout) | 1,762 | 821 | 821 | 756 | 753 | 777 |
| setup repair | 2,503 | 107 | 107 | 1,147 | 802 | 1,371 |
| clock-gate copies | 1,062 | 1,886 | 1,886 | 2,162 | 2,201 | 2,176 |
| clock tree buffers | 1,192 | 949 | 949 | 1,246 | 1,428 | 1,340 |
| hold cells, most of them on paths into SRAM pins | 1,574 | 867 | 867 | 1,252 | 972 | 894 |
| antenna diodes | 1 | 4 | 4 | 2 | 0 | 0 |
| scan output gates and their `test_mode` buffer (release 1.3: the ECO's cells) | | | 9 | 9 | 9 | 9 |
| spare flip-flops | | | | | 248 | 248 |
| spare gates, delay cells and diodes | | | | | 1,886 | 1,886 |
| spare cluster ties | | | | | 502 | 502 |
| metal revision ties and their alternates | | | | | 8 | 8 |
| placed cells without fill | 47,680 | 42,795 | 42,804 | 44,736 | 47,466 | 47,416 |

`make cell-count` gives this table for the final layout, and
`make area-breakdown` the synthesized cells and area by unit and by
correlator sub-block ([runs/10_area_breakdown.rst](runs/10_area_breakdown.rst)).
In release 2.0 the row of scan output cells counts the eight gates and the
buffer that scan stitching adds; the count's own row for them is "scan
output buffers and test_mode gates", which also holds the stitch buffers
that replace a synthesized one where none could be reused (none in this
layout).

## Releases

A release is named by its commit. The repository carries no release tags.

| Release | Commit | Signed-off layout from | Release check |
|---|---|---|---|
| 1.0 | a18273e | `make signoff` on a fresh clone of 093c7e2 ([runs/08](runs/08_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` ([runs/09](runs/09_release.rst)) |
| 1.1 | c0a2957 | `make signoff` on a fresh clone of 6f54ce4 ([runs/14](runs/14_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` ([runs/15](runs/15_release.rst)) |
| 1.2 | e9ab8a7 | `make signoff` on a fresh clone of 223e760 ([runs/18](runs/18_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` ([runs/19](runs/19_release.rst)) |
| 1.3 | b477a83 | `make signoff` on a fresh clone of bf6a2b7 ([runs/20](runs/20_scan_out_eco.rst)) | `SIGNOFF PASS windhover_bha_eco1: 31 passed` ([runs/21](runs/21_release.rst)) |
| 2.0 | 454d22c | `make signoff` on a fresh clone of 6a0bba8 ([runs/25](runs/25_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` and `SIGNOFF PASS windhover_bha_130: 30 passed` ([runs/26](runs/26_release.rst)) |
| 2.1 | 4ee976a | `make signoff` on a fresh clone of db95d41 ([runs/28](runs/28_clean_signoff.rst)); the layout of release 2.0 | `SIGNOFF PASS windhover_bha: 30 passed` and `SIGNOFF PASS windhover_bha_130: 30 passed` ([runs/29](runs/29_release.rst)) |
| 2.2 | cd3d99a | `make signoff` on a fresh clone of 3fe0739 ([runs/32](runs/32_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` and `SIGNOFF PASS windhover_bha_130: 30 passed` ([runs/33](runs/33_release.rst)) |
| 2.3 | 634576a | `make signoff` on a fresh clone of eb4970e ([runs/36](runs/36_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` and `SIGNOFF PASS windhover_bha_130: 30 passed` ([runs/37](runs/37_release.rst)) |

To rebuild a release, clone the repository, check out its commit, make
`build/` empty (or a link to an empty folder) and run `make signoff`, then
`make views` for the hand-off views. Every stage is rebuilt from the
committed files of that commit.

Release 1.3 stays buildable at its commit, b477a83: there `make signoff`
rebuilds and signs off the release 1.2 layout, then runs the ECO and its
own sign-off configuration, and `make eco1-views` writes the ECO's views to
`build/eco1/views`. Its lock check compares the checkout with a lock beside
it, if there is one: beside the lock of release 2.0, which holds another
bench and other limits, it would fail (design review, finding S4); in a
fresh clone with no lock beside it, `signoff lock` gives `LOCK N/A`, and
the recorded `SIGNOFF PASS` holds ([runs/26](runs/26_release.rst)).

Release 1.0 is the block as it was first handed to chip integration.
`signoff run signoff/windhover_bha.toml --release` on its build gave
`SIGNOFF PASS windhover_bha: 30 passed` with nothing open, and `.ci/run`
from a fresh clone with an empty HOME passed in 9 minutes. Its figures come
from one `make signoff` in a fresh clone of commit 093c7e2 with an empty
build folder, which gave `SIGNOFF PASS windhover_bha: 29 passed`. The
hand-off views, the integration notes and the IR drop report of that
release come from that layout; the release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

Release 1.1 recovers area with the same function at every port and the
testbench of release 1.0 unchanged. Its layout and figures come from one
`make signoff` in a fresh clone of commit 6f54ce4
([runs/14_clean_signoff.rst](runs/14_clean_signoff.rst)). What changed:

- Held registers in every unit load on gated clocks instead of through a
  hold multiplexer (65 gates in the RTL against 8), each change proved
  equal to release 1.0 by the equivalence checker
  ([runs/10_area_breakdown.rst](runs/10_area_breakdown.rst)).
- The correlator keeps each segment's reference parts in the segment and
  reads them back along the segment chain, counts the negative parts in
  each segment, and sizes the squares to the range of the segment sums.
  A testbench compares it with its release 1.0 form cycle by cycle and is
  seen to fail on a planted one-LSB change
  ([runs/13_correlator_area.rst](runs/13_correlator_area.rst)).
- Layout repairs work only where a limit or a failing path needs them, the
  planned scan enable tree is kept out of setup repair, hold into the SRAMs
  takes delay cells with the SRAMs clocked 0.3 ns early, the shift mode's
  reset removal is timed in the flow, and no cells are padded
  ([runs/12_layout_recovery.rst](runs/12_layout_recovery.rst)).
- The outline follows the smaller area: 1,936.80 x 1,496.88 um against
  1,956.48 x 1,512.00 um.

Synthesized cells fell from 38,699 to 34,934 and placed cells from 47,680
to 42,795, and power from 74.07 to 66.21 mW. `signoff run
signoff/windhover_bha.toml --release` on the release commit's build gave
`SIGNOFF PASS windhover_bha: 30 passed` with nothing open, and `.ci/run`
from a fresh clone with an empty HOME passed in under 10 minutes
([runs/15_release.rst](runs/15_release.rst)).

Release 1.2 signs the block off under the power-virus workload that the
requirements describe, with the RTL, constraints and layout of release 1.1.
Its figures come from one `make signoff` in a fresh clone of commit 223e760
([runs/18_clean_signoff.rst](runs/18_clean_signoff.rst)). What changed:

- The workload run toggles every delay-line bit in every cycle, start
  sequences included, with minimum dwells, a bank swap and readout per
  dwell, and back-to-back period searches over the full history of 512
  signatures. Its power is the mean of a named window of three whole
  searches, after the history fill
  ([runs/17_workload_power.rst](runs/17_workload_power.rst)).
- `make window-activity` gives the window's activity: the delay-line bits
  that toggle in every cycle (100%), the signature memory's reads (0.972 a
  cycle), record writes and reads, the enabled share of every clock gate,
  and the power by group and by unit. `macro_mw` is derived again from the
  window's accesses.
- `make current-density` compares every grid segment and via with the
  technology LEF's limits at 1.25 times the power. Both new scripts run in
  `make signoff` and are seen to fail on a planted fault.
- New tests kill mutants 13 (`apb_prdata` while idle, now specified in the
  interface document), 98 (the core reset taken from the port), 101 (a
  segment's negative count without reset) and, in the seed-2 draw, 27 (a
  search event after BIST abandoned the search). A held-request timing
  check of register writes stands beside the old one-cycle check
  ([runs/16_mutant_survivors.rst](runs/16_mutant_survivors.rst)).

The workload's power rose from 66.21 to 75.46 mW, and the drop at 1.25
times it from 0.310% to 0.335%, so the grid is unchanged.
`signoff run signoff/windhover_bha.toml --release` on the release commit's
build gave `SIGNOFF PASS windhover_bha: 30 passed` with nothing open, and
`.ci/run` from a fresh clone with an empty HOME passed in 8 minutes 26
seconds ([runs/19_release.rst](runs/19_release.rst)). The final DEF and
netlist are those of release 1.1, so the hand-off views of release 1.1
stand.

Release 1.3 is a functional ECO on the routed release 1.2 database, which
gates each `test_scan_out` bit with `test_mode`, so that the port is 0 in
operation as the RTL drives it. The RTL, constraints and flow scripts of
release 1.2 are unchanged, and `make signoff` still rebuilds and signs off
the release 1.2 database before the ECO
([runs/20_scan_out_eco.rst](runs/20_scan_out_eco.rst)). What changed:

- `eco/scan_out_gating.tcl` adds eight AND gates, one ahead of each
  `test_scan_out` port buffer, and a buffer on `test_mode` that drives
  them, each in place of one filler cell under the north test pins. It
  reroutes the changed and new nets incrementally and writes the ECO's
  database, DEF, netlist and GDS to `build/eco1`. No start cell moves.
- `signoff/windhover_bha_eco1.toml` runs every check of the base
  configuration on the ECO's files, compares `test_scan_out` with
  `test_mode` held low, and bounds the changes against the release 1.2
  database. On the release 1.2 layout the same configuration fails its
  equivalence, RTL comparison and gate simulation
  (`make eco1-fail-on-base`).
- The testbench copy of the ECO (`eco/windhover_bha_tb.patch`) checks
  that `test_scan_out` is 0 in every clk_core cycle while `test_mode` is
  low, from time zero. The scan shift copy adds a capture step, the
  four-state reset check judges `test_scan_out` on the netlist, and the
  floorplan and scan check follows a chain through a gate on `test_mode`
  (`make eco1-own-checks`, `make eco1-own-checks-fail`).

Timing, the clock tree, power, drop and current density stay those of
release 1.2 within 1 ps and 0.1 mW, and the hand-off views are rebuilt
from the ECO's layout (`make eco1-views`, into `build/eco1/views`).
`signoff run signoff/windhover_bha_eco1.toml --release` on the release
commit's build gave `SIGNOFF PASS windhover_bha_eco1: 31 passed` with
nothing open, and `.ci/run` from a fresh clone with an empty HOME passed in
11 minutes 46 seconds ([runs/21_release.rst](runs/21_release.rst)).

Release 2.0 adds a 130 MHz speed grade in the outline of release 1.0, with
the testbench of release 1.3 held and the same function at every port,
cycle for cycle. One layout is signed off at 115 MHz and at 130 MHz. Its
figures come from one `make signoff` in a fresh clone of commit 6a0bba8
([runs/25_clean_signoff.rst](runs/25_clean_signoff.rst)). What changed:

- Scan stitching gates each `test_scan_out` bit with `test_mode`, as the
  ECO of release 1.3 did on the routed layout, and the ECO's script,
  configuration, patches and targets are gone. The floorplan and scan
  check, the scan shift test with its capture step and the four-state
  check of `test_scan_out` are base checks, each seen to fail on its bad
  input ([runs/23_gating_in_flow.rst](runs/23_gating_in_flow.rst)).
- The functional constraints take the clk_core period from the
  configuration: 8.695 ns in `signoff/windhover_bha.toml`, 7.692 ns in
  `signoff/windhover_bha_130.toml`, which also holds `test_mode` low and
  compares `test_scan_out`. Both include
  `signoff/windhover_bha_common.toml` and judge the one layout, which the
  flow closes at 7.692 ns. The grade's design description
  (`make grade-design`) runs the held bench's runs with `+period_ns=7.692`.
- The REF readback from `u_ctrl.ref_addr` to `u_ctrl.reg_rdata` is timed
  in two cycles, as the state machine runs it, and the assertion
  `ref_two_cycles` in `whb_ctrl` stops any simulation in which
  `reg_rdata` takes REF data one edge after `ref_addr` changed
  (`make ref-wait-plant` shows it failing on a copy without REF_WAIT).
- Global placement keeps the cell density under every TopMetal1 strap at
  40% or less. The via stack under a strap leaves three vertical tracks in
  a gcell, and every global-route overflow since release 1.1 lay there;
  the layout now routes with no overflow
  ([runs/24_strap_density.rst](runs/24_strap_density.rst)).
- No unit's logic changed: the release 1.3 RTL reached 7.692 ns by
  placement and repair ([runs/22_grade130_start.rst](runs/22_grade130_start.rst)),
  and the register map, whose file gained the assertion, was proved equal
  to its release 1.3 form ([runs/25_clean_signoff.rst](runs/25_clean_signoff.rst)).

Release 2.0 is commit 454d22c. `signoff run --release` of both
configurations on its build gave `SIGNOFF PASS windhover_bha: 30 passed`
and `SIGNOFF PASS windhover_bha_130: 30 passed` with nothing open, and
`.ci/run` from a fresh clone with an empty HOME passed in 11 minutes 27
seconds ([runs/26_release.rst](runs/26_release.rst)). The commits after it
record these checks and name the release.

Against release 1.3 the grade costs 91 synthesized and 1,932 placed cells
(setup repair, hold cells and the clock tree), 29,058 um2 of cell area
(+3.4%), and power: 80.23 mW at 115 MHz (75.46 mW in release 1.3) and
90.62 mW at 130 MHz, all in the same outline.

Release 2.1 makes the workload a power virus for the correlator's
arithmetic as well as its delay line, and signs the drop and the grid's
current density off again under it at both grades. The RTL, constraints and
layout are those of release 2.0: the final DEF and netlist are byte for byte
those of release 2.0, so its hand-off views stand. Its figures come from one
`make signoff` in a fresh clone of commit db95d41
([runs/28_clean_signoff.rst](runs/28_clean_signoff.rst)). What changed:

- The workload run drives each part of every sample within one quantizer
  complement pair, which changes from dwell to dwell over all eight
  classes, against a reference with 13 negative parts in every segment.
  The specification derives it from the arithmetic, register group by
  register group (section Power virus), and searches restart as soon as
  the last one ends (about 20 idle cycles between searches instead of 200).
- The release 2.0 workload stays as the run `steady` with every check it
  makes. `+stimulus=release20` and `+stimulus=random` select comparison
  stimuli in the workload run, and `make stimulus-power` runs the 130 MHz
  power and drop checks for each in its own folder. The virus gives the
  highest total and correlator power of the three: 91.56 mW against 90.62
  and 73.36 mW ([runs/27_virus_stimuli.rst](runs/27_virus_stimuli.rst)).
- Both grades' `[power]` tables name the run `test=workload`. The lock holds
  only the two grades' limits, and the bench has no pending list.
- `make window-activity` has a row for each register group with its rate,
  release 2.0's rate and its share of the power, and fails below the
  specification's floors, as it does on release 2.0's activity.
- `macro_mw` is derived again from the virus's window at each grade.

The power rose by about 1% at both grades, to 81.14 and 91.56 mW, and
the drop at 1.25 times it to 0.394% and 0.445%, so the grid is
unchanged.

Release 2.1 is commit 4ee976a. `signoff run --release` of both
configurations on its build gave `SIGNOFF PASS windhover_bha: 30 passed`
and `SIGNOFF PASS windhover_bha_130: 30 passed` with nothing open, and
`.ci/run` from a fresh clone with an empty HOME passed in 10 minutes 50
seconds ([runs/29_release.rst](runs/29_release.rst)). The commits after it
record these checks and name the release.

Release 2.2 puts spare cells and a metal revision into the base layout,
so that a fault found after the base layers are made can be fixed with
metal masks alone. The function at every port and the bench are those of
release 2.1, and ID still reads 0x57480001. Its figures come from one
`make signoff` in a fresh clone of commit 3fe0739
([runs/32_clean_signoff.rst](runs/32_clean_signoff.rst)). What changed:

- 122 clusters of spare flip-flops, gates, delay cells and antenna diodes
  (2,636 cells with their ties, 1.38% of the core), on a 140 µm grid in the
  gaps between the TopMetal1 straps, where the grid leaves rows out of
  reach, and at the interrupt and read-data registers of `u_ctrl`
  (specification, section Spare cells and revision;
  [runs/30_spare_cells.rst](runs/30_spare_cells.rst)). The spare
  flip-flops are clocked, reset and stitched into the chains.
- ID's metal revision bits come from tie cells with a tie of the other kind
  beside each, so a metal change moves a bit with one connection.
- `make spare-check`, part of `make signoff`, checks the spares pin by
  pin, their reach and the revision ties, and is seen to fail on five bad
  layouts. The scan shift test takes its ones fill from the chain report.
- A trial of the planned first ECO (the DETECT interrupt and metal revision
  2) ran as a metal-only script on a copy of the final database and passed
  its logic, timing, layout and deck checks at 7.692 ns with no cell added
  or moved (`make eco-trial`, [runs/31_eco_trial.rst](runs/31_eco_trial.rst)).
  It is a trial, not a release.

The power rose by 3%, to 83.56 and 94.29 mW, about half of it in the spare
flip-flops' clock pins, and setup slack at 7.692 ns by 0.034 ns.

Release 2.2 is commit cd3d99a. `signoff run --release` of both
configurations on the build of its clean run gave `SIGNOFF PASS windhover_bha: 30 passed` and
`SIGNOFF PASS windhover_bha_130: 30 passed` with nothing open, and `.ci/run` from a fresh clone with an
empty HOME passed in 867 s ([runs/33_release.rst](runs/33_release.rst)).
The commits after it record these checks and name the release.

Release 2.3 mends the exit cycle of a memory BIST run and makes the
hand-off SDC files stand alone, on a new base layout. Its figures come
from one `make signoff` in a fresh clone of commit eb4970e
([runs/36_clean_signoff.rst](runs/36_clean_signoff.rst)). What changed:

- `bist_stop` now falls one edge after `bist_clear`, and the logger sends
  no signature for a record that BIST drops. A record that completes in
  the first cycle after `test_bist_done` rises was written to the old bank
  while the clear emptied it, and was neither kept nor counted; it is now
  dropped, counted and reported like every record of the run. The search
  unit no longer writes a signature of the run into the history in that
  cycle, and its `fifo_room` assertion holds in every cycle. The
  testbench's `bist_exit` test (`make bist-exit`, in `make test`) puts the
  last boundary at each of the 60 offsets before the end of a run and runs
  six dwells under the assertions; it fails on the RTL of release 2.2 and
  passes now ([runs/34_bist_exit.rst](runs/34_bist_exit.rst)).
- ID's base-layer revision is 1, so ID reads 0x57480011.
- `make views` writes each hand-off SDC with the reference register of
  every port budget written out as `-clock` and `-reference_pin`, and with
  `set_propagated_clock`, and reads it back with the final netlist alone,
  where the files of release 2.2 fail at their `source` line. `make
  handoff-sdc-compare` finds the port path slacks under the hand-off files
  within 0.003 ns of the block's own constraints at every corner
  ([runs/35_handoff_sdc.rst](runs/35_handoff_sdc.rst)).
- The DETECT interrupt ECO trial (`eco/`, with `eco/trial.mk` and
  `signoff/windhover_bha_eco_trial.toml`) stays in the tree outside the
  build and CI. It runs on the release 2.2 base: check out commit cd3d99a,
  whose Makefile includes `eco/trial.mk`, build that base's final layout
  (`make final`), then run `make eco-trial`.
- `signoff/windhover_bha_eco2.limits.toml` and its 130 MHz twin, limits
  for a DETECT interrupt ECO on the release 2.2 base, are held as locked;
  no configuration reads them yet.

Setup slack and power moved by less than 0.01 ns and 0.1 mW, and the worst
current density fell to 0.696 of the limit at 130 MHz.

Release 2.3 is commit 634576a. `signoff run --release` of both
configurations on the build of its clean run gave `SIGNOFF PASS windhover_bha: 30 passed` and
`SIGNOFF PASS windhover_bha_130: 30 passed` with nothing open, and `.ci/run` from a fresh clone with an
empty HOME passed in 996 s ([runs/37_release.rst](runs/37_release.rst)).
The commits after it record these checks and name the release.

## Using it

The repository needs the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, the
open tools OpenROAD, Verilator and KLayout, the team's synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
and the sign-off command `signoff`, which judges every result and is a
required tool. Make `build/` a link to a scratch folder if you like; every
result is rebuilt from the committed files.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the testbench at 115 MHz and its bench runs at 130 MHz, the
testbench's memory test exit cases outside the sign-off's runs (`make
bist-exit`: a boundary at each of the last 60 cycles of a run, and a run
with six dwells under the assertions), the bench on RTL copies with `test_scan_out` planted non-zero and on a
register map without REF_WAIT, each of which it must fail, the scan
checker's own tests, the correlator's compare bench against its release 1.0
form with the planted differences that it must report, the flow through
placement at 7.692 ns (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence check of the placed netlist against the RTL, the
early sign-off on the placed DEF, the floorplan and scan check, the memory
BIST fault cases and the four-state reset check.

    make signoff

builds the layout to GDS and runs the whole sign-off of both grades on it:
`signoff run signoff/windhover_bha.toml --record`, the cell count by origin
and the project's own checks of what the command does not measure (the
clock tree's insertion delay and skew, the floorplan, scan chains and
TopMetal2 taps, the four-state reset check on the RTL and on the final
netlist, the scan shift of the final netlist through all eight chains with
its capture step, the BIST fault cases, the grid's current density at 1.25
times the workload's power and the window activity), then
`signoff run signoff/windhover_bha_130.toml --record` and the window
activity and current density of the 130 MHz workload. Each `--record`
writes the run's figures to runs/signoff.csv. `make views` writes the
hand-off views (GDS, LEF, Liberty, netlist, SPEF, and the SDC of each
grade and of scan shift) to `build/views`, and reads each SDC back with
the final netlist alone, where it may source no file and must give every
port a budget from a reference pin. `make handoff-sdc-compare` then times
the port paths at every corner with each hand-off SDC beside the block's
own constraints.

    make own-checks-fail equiv-130-fail ref-readback-slack

after a `make signoff`, runs each own check on its bad input, requires the
130 MHz configuration's equivalence and RTL checks to fail on a copy of the
layout without one scan output gate, and reports the REF readback's worst
setup and hold paths at each grade's period.

    make window-activity

reads the last sign-off run's activity, power table and report, with the
final netlist and DEF, and prints the workload's figures in the power
window: the share of the correlator's 1,620 delay-line bits that toggle in
every clk_core cycle (within 1%, and the target fails below 95%), the reads
of the signature history, the records written and read in each bank, the
share of cycles in which each clock gate is enabled, and the power by group
and by unit, and one row for each register group of the correlator and
the detector with its mean toggles per bit and cycle, the rate of release
2.0 and its share of the power. It fails below the floors of
`scripts/register_groups.toml`, which the specification derives. It writes
the same figures to `build/window_activity.csv`.
`make window-activity-130` does the same for the 130 MHz grade's run, into
`build/window_activity_130.csv`.

    make stimulus-power

runs the 130 MHz grade's power and drop checks on the layout in
`build/layout` for the three stimuli of the workload run (`release20`,
`virus`, `random`), each with a copy of the grade's configuration whose
workload line carries `+stimulus=NAME`, into `build/stimulus/NAME`.

    make own-checks-fail

plants one fault for each own check (a moved macro, a moved pin, a skew
limit below the measured skew, a tied scan input in the final netlist, the
scan output gates on the scan enable, one gate moved off `test_mode` in the
placed DEF, the gates bypassed, a register without reset in the RTL, a
delay-line bit left out of the sign-off run's activity, a grid rail
segment with four times its current, five spare-cell faults and the
functional constraints handed off as they stand) and fails if a check
does not catch it ([runs/06_own_checks_fail.rst](runs/06_own_checks_fail.rst),
[runs/23_gating_in_flow.rst](runs/23_gating_in_flow.rst)).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  the derivations of the main sizes, the outline and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, events, records
- [doc/units.rst](doc/units.rst): the signals between units
- [doc/floorplan.rst](doc/floorplan.rst), [doc/clocks.rst](doc/clocks.rst),
  [doc/scan.rst](doc/scan.rst), [doc/views.rst](doc/views.rst)
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/ir_report.rst](doc/ir_report.rst): the static IR drop report
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 to 2.3
- [doc/design_review.rst](doc/design_review.rst): the review table

## Status

At commit eb4970e the design is signed off as release 2.3: one
`make signoff` from a fresh clone gives SIGNOFF PASS for windhover_bha at
115 MHz and for windhover_bha_130 at 130 MHz on the one layout, and every
own check of both passes
([runs/36_clean_signoff.rst](runs/36_clean_signoff.rst)). Neither the bench
nor the sign-off has a pending list: nothing that the sign-off command
judges is open.

Closed in release 2.3:

- A record whose dwell ends in the last cycles of a BIST run is either
  written to the write bank or dropped, counted and reported, at every
  offset, and the signature FIFO's assertion holds through a run's end.
- The hand-off SDC files read without any file of the block's flow and give
  every port budget from a named reference register.

Open points, none of which the sign-off bars count as a failure:

- The block has 34,980 synthesized and 47,416 placed cells (2,644
  of them spare cells and revision ties) against the planned 32,000, and
  the correlator alone about 22,000 against 14,500 (`make
  area-breakdown`). The
  search is at 16 lanes, the smallest allowed. The held peak set and the
  frequency estimator's working set are the minimum that the
  specification derives, and the segments' tap selection and adder trees
  carry the function itself, so the plan's figure cannot be reached without
  cutting function. Closing at 7.692 ns added 1,932 placed cells against
  release 1.3.
- Four mutants survive the default draw at both grades (14, 91, 95, 105),
  and every bar passes (29 of 30 and 17 of 20). Each is argued in
  [runs/16_mutant_survivors.rst](runs/16_mutant_survivors.rst), with the
  six survivors of the seed-2 draw of release 1.2 (20, 29, 92, 93, 101,
  111), which was not drawn again for this release. Mutants 29, 95 and 111
  change only a macro's pins, so no proof at the ports can succeed. The
  equivalence proofs of 14, 91, 105, 20 and 92 were undecided within 15
  minutes each, and 93 and 101 of the seed-2 draw were not tried.
- The bench's shortest core reset is 8 clk_core and 3 pclk edges at
  either period. At 130 MHz that is 61.5 ns, one cycle under the minimum of
  9 clk_core cycles that the specification derives; it passes on the two
  edges of margin of the core's request synchronizer.
- What is left of the workload's samples: the virus gives only 1% more
  power than the release 2.0 workload, because the delay line and the sum
  adder trees, 45% of the block's power, already ran at their highest rate
  there. `power[k]` toggles 0.28 of its bits per cycle against 0.33 in
  release 2.0, since a reference that moved the sums' magnitude on every
  edge would cost the sums more toggles than it gives the powers
  (specification, Power virus). The frequency estimator's angle steps stay
  at release 2.0's rate, and its working set loads once per dwell. Only
  one draw of the levels was run on the netlist.
- Under the virus, searches end during runs of DETECT events of up to about
  270 cycles, so the testbench takes a search's end anywhere from the last
  idle bus edge to the result, and each signature's latency within 48
  cycles, since the frequency estimate's length follows the peak. In those
  runs the pass check fits more latencies than under the steady run, which
  keeps the exact check of release 2.0. The testbench infers each pass's V
  from the search's length, so four passes keep a range of one.
- The comparison stimuli ran at 130 MHz only, on the release 2.0 build.
- The test of mutant 27 aims at the search's finishing cycle from the
  event's timing, which no port shows, so a change of that path would leave
  it passing without reaching the cycle. The held-request write check pins
  the cycle at which a THRESH write loads, which the interface document
  does not fix.
- `test_mode` high is simulated on the netlist only with the core in reset
  and in the scan shift test, which lowers the scan enable with the clocks
  stopped. The APB reset bypass is seen, the core reset bypass and a
  capture clock edge are not.
- The floorplan and scan check steps through AND gates (`sg13g2_and2_*`)
  on `test_mode` only; a gate of another kind there would end the chain
  for the check.
- The density cap under the straps (38% from release 2.2) acts in global
  placement only; repairs and the detailed placer may move cells back under
  a strap (29.3% cell density under the straps after placement, 47.4%
  elsewhere, `make strap-density`).
- The global route of release 2.3 ends with 1 gcell edge one track over
  the adjusted capacity (3 in release 2.2), where the router stops because
  the edge has free tracks; it is short of none, and detailed routing
  leaves no violation. Release 2.1 ended with none. A cap of 36%, a Metal2
  reserve of 0.33 and a wider margin around the straps each left one or
  two such edges on the release 2.2 layout
  ([runs/30_spare_cells.rst](runs/30_spare_cells.rst)).
- The spare flip-flops' clock pins take 1.26 mW at 115 MHz and 1.43 mW at
  130 MHz (1.5% of the block), more than the plan's estimate of well under
  1 mW.
- The ECO trial counts 4 cells added where the DEF and the netlists differ
  only in the two renamed spare flip-flops, at the same master and place;
  what the other two are was not found. Its bench, gate simulation, power
  and drop were not run, since the bench of the next release will carry
  the new bits.
- The trial's ECO script finds the nets of the change by tracing the
  cones of the existing interrupt bits in the routed database; it was run
  on the release 2.2 layout only, and it was not run on the release 2.3
  layout, whose RTL its patch no longer fits (the base-layer revision
  line). The 130 MHz sign-off's electrical check of an earlier layout of
  release 2.2 failed once by 2.6 fF on the buffer of `test_scan_in[3]`
  (300 fF limit); the released layouts pass it.
- The memory test exit cases (`make bist-exit`) run at 115 MHz, and
  outside the sign-off's bench, so its coverage and mutants do not count
  them; at 130 MHz they were run once by hand
  ([runs/34_bist_exit.rst](runs/34_bist_exit.rst)). The bench's model cannot tell on which side of a run's start a
  record that completes just after `bist_stop` rises lands, and no test
  puts a boundary there.
- A FLUSH that reaches the core during a BIST run has no lasting effect,
  as the interface document states (the run's end clears FLUSH_PENDING
  with the banks). The bench's model keeps such a FLUSH pending, and no
  test issues one during a run.
- Several rules of the interface document rest on reading the RTL and
  are tested by no bench: the symbols in flight that a THRESH, CTRL or
  REF write decides or discards, the order of the bank handler, the
  pulse widths on `test_bist_start`, and RESULT, READ_BANK and the slot of
  the first signature after a BIST run, which the bench's model learns
  from the design instead of predicting. The window of a transfer cut by the core reset (normal end up to
  the second pclk edge after the core enters reset, else an error at the
  third) and the clk_core edge at which a write takes effect were also
  seen in one simulation run by hand at 115 MHz (260 reset offsets, 36
  writes), which is not kept as a test.
- The two last correlator changes of release 1.1 (counts in the segments,
  narrower squares) rest on the compare testbench, because the equivalence
  checker did not decide them in 900 s. The search unit and the register
  map were proved with registers free, not paired.
- The test-mode reset check takes its baseline from a read in the same
  run.
- The power analysis evaluates a macro's conditional energy as if its
  enables were independent. `macro_mw` in each configuration makes up the
  difference for its workload window only, and `scripts/macro_power.py`
  derives it again. Glitch power, dynamic drop and AC current limits are
  not judged, and via currents are shared evenly over each array.
- The DRC ran without the density rules; the SRAM macros are black boxes to
  DRC and LVS.
- The rtl check rests on random cycles for 384 of about 23,300
  compare points in the correlator segments.
- The Liberty models of the hand-off views leave out the crossing bounds,
  and one model for each corner serves both grades; the grade's SDC carries
  its period. No chip-level router was run against the abstract.
- The own clock check measures clk_core only, and counts the driving
  buffer in front of the clock pin. pclk was not measured again.
- `make equivalence-unit` stops at synthesis for a unit without
  correlator segments, because the synthesis script keeps the segment's
  hierarchy by name; the proof of `whb_ctrl` against release 1.3 ran with
  a copy of the script without that line
  ([runs/25_clean_signoff.rst](runs/25_clean_signoff.rst)).
- The planned buffer trees stay dont_touch through routing, so a real
  violation on one of those nets would not be repaired by the flow, and the
  SRAM clock lead depends on a router option of the tree builder.
