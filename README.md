# Windhover-BHA

Windhover-BHA is the beam-hopping illumination analyzer of a satellite
carrier-monitoring receiver. It follows the demodulator's timing recovery on
a beam-hopping DVB-S2X downlink, takes one complex symbol per cycle at
115 Msym/s, marks dwell boundaries, finds superframe headers with a 270-tap
correlator, logs one 128-bit record per dwell, searches the dwell sequence
for the hopping period, and reports on a 64-bit event bus and over APB. It is
one flat block in IHP SG13G2 with ten SRAM macros, full scan, clock gating
and a March memory BIST.

![Final layout](doc/layout.png)

## Targets and results

Every figure is that of release 1.3, the scan output gating ECO on the
layout of release 1.2, and comes from its sign-off in the clean run of
[runs/20_scan_out_eco.rst](runs/20_scan_out_eco.rst) unless another record
is named. That run gives the figures of the release 1.2 layout beside
them, which equal those of
[runs/18_clean_signoff.rst](runs/18_clean_signoff.rst). The figures of
release 1.0 are in [runs/08_clean_signoff.rst](runs/08_clean_signoff.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C, 250 ps setup uncertainty, 5% OCV | 8.695 ns, slack >= 0 | +0.337 ns slack | 20_scan_out_eco |
| hold, 50 ps uncertainty, every corner and mode | slack >= 0 | +0.091 ns slack (fast) | 20_scan_out_eco |
| pclk 50 MHz asynchronous, scan shift 25 MHz | slack >= 0 in func and shift | met, reset removal in shift +0.173 ns (fast) | 20_scan_out_eco |
| I/O budgets: samples 3.5 ns in, events 4.3 ns out, APB 9 ns | as specified | met (sdc, slack) | 20_scan_out_eco |
| clk_core insertion delay, every corner | at most 3.0 ns | 1.767 ns (slow) | 20_scan_out_eco |
| clk_core skew, every corner, macro clock pins included | at most 0.6 ns | 0.522 ns (slow) | 20_scan_out_eco |
| static IR drop at 1.25 times the virus workload's power | at most 2% per rail | 0.335% (VSS), 0.300% (VDD), at 75.46 mW | 20_scan_out_eco |
| grid current density at 1.25 times that power | technology LEF's DC average limits | at most 0.591 of the limit (Metal1 rail) | 20_scan_out_eco |
| last header symbol to its detection event | at most 12 cycles | 11 cycles | 20_scan_out_eco |
| sustained sample rate | 115 Msym/s | 115.01 Msym/s | 20_scan_out_eco |
| memory BIST on the final netlist | passes | passes | 20_scan_out_eco |
| die area | at most 2,958,200 um2 | 2,899,157.18 um2 (1,936.80 x 1,496.88 um) | 20_scan_out_eco |
| size | about 32,000 cells | 34,934 synthesized (standard cells), 42,804 placed without fill | 20_scan_out_eco |
| `test_scan_out` in operation | 0 while `test_mode` is low | proved equal to the RTL's 0 with `test_mode` held low; testbench check in every clk_core cycle on the RTL and both netlists | 20_scan_out_eco |
| `test_scan_out` in shift, every corner | slack >= 0 | setup +21.587 ns (slow), hold +0.358 ns (fast) | 20_scan_out_eco |
| ECO against the release 1.2 database | bounds of the specification's ECO section | 9 cells added (at most 11), none removed, resized or moved, 20 nets rerouted (at most 36) | 20_scan_out_eco |
| starting utilization, outline 1.3 : 1 | 52% | 51.91%, core 1,916.64 x 1,474.20 um | 20_scan_out_eco |

### Placed cells by origin

| Origin | Release 1.0 | Release 1.1 and 1.2 | Release 1.3 |
|---|---|---|---|
| synthesized logic still in place | 37,360 | 34,788 | 34,788 |
| tie cells, one for up to eight pins within 100 um | 851 | 964 | 964 |
| port buffers | 188 | 188 | 188 |
| planned trees of the scan enable, the reset and the gate enables | 1,187 | 2,221 | 2,221 |
| design repair (slew, load, fanout) | 1,762 | 821 | 821 |
| setup repair | 2,503 | 107 | 107 |
| clock-gate copies | 1,062 | 1,886 | 1,886 |
| clock tree buffers | 1,192 | 949 | 949 |
| hold cells, most of them on paths into SRAM pins | 1,574 | 867 | 867 |
| antenna diodes | 1 | 4 | 4 |
| functional ECO cells | | | 9 |
| placed cells without fill | 47,680 | 42,795 | 42,804 |

`make cell-count` gives this table for the final layout of release 1.2,
`make eco1-cell-count` for the ECO's layout, and
`make area-breakdown` the synthesized cells and area by unit and by
correlator sub-block ([runs/10_area_breakdown.rst](runs/10_area_breakdown.rst)).

## Releases

A release is named by its commit. The repository carries no release tags.

| Release | Commit | Signed-off layout from | Release check |
|---|---|---|---|
| 1.0 | a18273e | `make signoff` on a fresh clone of 093c7e2 ([runs/08](runs/08_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` ([runs/09](runs/09_release.rst)) |
| 1.1 | c0a2957 | `make signoff` on a fresh clone of 6f54ce4 ([runs/14](runs/14_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` ([runs/15](runs/15_release.rst)) |
| 1.2 | e9ab8a7 | `make signoff` on a fresh clone of 223e760 ([runs/18](runs/18_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` ([runs/19](runs/19_release.rst)) |
| 1.3 | b477a83 | `make signoff` on a fresh clone of bf6a2b7 ([runs/20](runs/20_scan_out_eco.rst)) | `SIGNOFF PASS windhover_bha_eco1: 31 passed` ([runs/21](runs/21_release.rst)) |

To rebuild a release, clone the repository, check out its commit, make
`build/` empty (or a link to an empty folder) and run `make signoff`, then
`make views` for the hand-off views (`make eco1-views` from release 1.3
on). Every stage is rebuilt from the
committed files of that commit.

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

## Using it

The repository needs the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, the
open tools OpenROAD, Verilator and KLayout, the team's synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
and the sign-off command `signoff`, which judges every result and is a
required tool. Make `build/` a link to a scratch folder if you like; every
result is rebuilt from the committed files.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design and bench checks on the
testbench and on the ECO's patched copy of it, the patched copy on RTL
with `test_scan_out` planted non-zero, which it must fail, the
correlator's compare bench against its release 1.0 form with the planted
differences that it must report, the flow through placement (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
equivalence check of the placed netlist against the RTL, the early sign-off
on the placed DEF, the floorplan and scan check, the memory BIST fault cases
and the four-state reset check.

    make signoff

builds the layout to GDS, runs the whole sign-off
(`signoff run signoff/windhover_bha.toml --record`, which writes the run's
figures to runs/signoff.csv), then the cell count by origin and the
project's own checks of what the command does not measure: the clock tree's insertion delay and
skew, the floorplan and TopMetal2 taps, the four-state reset check on the
RTL and on the final netlist, the scan shift of the final netlist through
all eight chains, the BIST fault cases, the grid's current density at 1.25
times the workload's power (`make current-density`) and the window
activity (`make window-activity`). It then runs the ECO on the final
database (`make eco1`), its GDS, its sign-off
(`signoff run signoff/windhover_bha_eco1.toml --record`) and its own
checks (`make eco1-own-checks`). `make views` writes the hand-off views
(GDS, LEF, Liberty, netlist, SPEF, SDC) of the release 1.2 layout to
`build/views`, and `make eco1-views` those of the ECO's layout to
`build/eco1/views`.

    make eco1-own-checks-fail eco1-fail-on-base eco1-scan-out-slack

runs each own check of the ECO on its bad input, requires the ECO's
configuration to fail on the release 1.2 layout, and reports the slack of
`test_scan_out` in shift on both layouts, after a `make signoff`.

    make window-activity

reads the last sign-off run's activity, power table and report, with the
final netlist and DEF, and prints the workload's figures in the power
window: the share of the correlator's 1,620 delay-line bits that toggle in
every clk_core cycle (within 1%, and the target fails below 95%), the reads
of the signature history, the records written and read in each bank, the
share of cycles in which each clock gate is enabled, and the power by group
and by unit. It writes the same figures to `build/window_activity.csv`.

    make own-checks-fail

plants one fault for each own check (a moved macro, a moved pin, a skew
limit below the measured skew, a tied scan input in the final netlist, a
register without reset in the RTL, a delay-line bit left out of the
sign-off run's activity and a grid rail segment with four times its
current) and fails if a check does not catch it
([runs/06_own_checks_fail.rst](runs/06_own_checks_fail.rst)).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  the derivations of the main sizes, the outline and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers, events, records
- [doc/units.rst](doc/units.rst): the signals between units
- [doc/floorplan.rst](doc/floorplan.rst), [doc/clocks.rst](doc/clocks.rst),
  [doc/scan.rst](doc/scan.rst), [doc/views.rst](doc/views.rst)
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/ir_report.rst](doc/ir_report.rst): the static IR drop report
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 to 1.3
- [doc/design_review.rst](doc/design_review.rst): the review table

## Status

At commit bf6a2b7 the design is signed off as release 1.3: one
`make signoff` from a fresh clone gives SIGNOFF PASS for the release 1.2
layout and for the ECO on it, and every own check of both passes
([runs/20_scan_out_eco.rst](runs/20_scan_out_eco.rst)). signoff/pending is
empty.

Closed in release 1.3:

- `test_scan_out` is 0 while `test_mode` is low, in the netlist as in the
  RTL. The four-state reset check of the ECO's netlist judges it, and the
  ECO's equivalence compares it. The checks of the release 1.2 layout,
  which `make signoff` still runs first, leave it out as before, because
  there the port is the last flop of each chain.
- The scan case of `make own-checks-fail` plants its fault again. It had
  tied a flop by a name that synthesis no longer gives since release 1.1,
  so it could not plant it.

Closed in release 1.2:

- The workload is the power virus of the requirements, and the power and
  the drop are those of its window.
- The grid's current density is judged, with at least 40% margin on every
  layer.
- Mutants 13, 98 and 101 of the default draw and 27 of the seed-2 draw are
  killed by tests.
- The register write timing is checked with the request held as the APB
  handshake holds it.

Open points, none of which the sign-off bars count as a failure:

- The block has 34,934 synthesized and 42,804 placed cells against the
  planned 32,000, and the correlator alone 22,151 against 14,500. The
  search is at 16 lanes, the smallest allowed. The held peak set and the
  frequency estimator's working set are the minimum that the
  specification derives, and the segments' tap selection and adder trees
  (13,420 cells in release 1.0) carry the function itself, so the plan's
  figure cannot be reached without cutting function. Keeping the segment
  borders costs about 800 cells and keeps the readback out of the register
  file.
- Global route ends with one gcell edge one track over the capacity left
  after the layer reserves, with free real tracks there; detailed routing
  is clean.
- Four mutants survive the default draw (14, 91, 95, 105) and six the
  seed-2 draw (20, 29, 92, 93, 101, 111), and every bar passes (29 of 30
  and 17 of 20, 28 of 30 and 16 of 20). Each is argued in
  [runs/16_mutant_survivors.rst](runs/16_mutant_survivors.rst). Mutants 29,
  95 and 111 change only a macro's pins, so no proof at the ports can
  succeed. The equivalence proofs of 14, 91, 105, 20 and 92 were undecided
  within 15 minutes each, and 93 and 101 of the seed-2 draw were not tried.
- The workload's samples all quantize to 0 or -1, so the metric is the
  same at every offset, the squares and the noncoherent sum hardly change,
  and the detector's power values stay low. About 230 cycles between
  searches run no search. The testbench infers each pass's V from the
  search's length, so four passes keep a range of one.
- The test of mutant 27 aims at the search's finishing cycle from the
  event's timing, which no port shows, so a change of that path would leave
  it passing without reaching the cycle. The held-request write check pins
  the cycle at which a THRESH write loads, which the interface document
  does not fix.
- test_mode high is simulated on both netlists only with the core in
  reset, and in the ECO's shift test, which lowers the scan enable with the
  clocks stopped. The APB reset bypass is seen, the core reset bypass and
  a capture clock edge are not.
- The ECO's equivalence holds `test_mode` low, so the test-mode side of the
  reset bypass is compared only by the base configuration, on the release
  1.2 netlist. The ECO adds one load to the net that drives those
  multiplexers and leaves them as they are.
- The router moved two neighbouring nets (`net78` and
  `u_search.u_lanes._0341_`) when it routed the ECO's nets. The other
  nets were not held as special wires, so the bound on rerouted nets
  carries an allowance for such moves.
- The floorplan and scan check steps through AND gates
  (`sg13g2_and2_*`) on `test_mode` only, and the ECO's own checks read
  `build/eco1` as it stands, so `make eco1` must run first. The scan
  checker's own tests (`tests/scan/test_check_scan_shift.py`) are not part
  of `make test`.
- The two last correlator changes (counts in the segments, narrower
  squares) rest on the compare testbench, because the equivalence checker
  did not decide them in 900 s. The search unit and the register map were
  proved with registers free, not paired.
- The test-mode reset check takes its baseline from a read in the same
  run.
- The power analysis evaluates a macro's conditional energy as if its
  enables were independent. `macro_mw` in the sign-off configuration makes
  up the difference for this workload's window only, and
  `scripts/macro_power.py` derives it again. Glitch power, dynamic drop and
  AC current limits are not judged, and via currents are shared evenly
  over each array.
- The DRC ran without the density rules; the SRAM macros are black boxes to
  DRC and LVS.
- The rtl check rests on random cycles for 388 of 23,314 compare points in
  the correlator segments (719 in release 1.0).
- The Liberty models of the hand-off views leave out the crossing bounds.
  No chip-level router was run against the abstract.
- The own clock check measures clk_core only, and counts the driving
  buffer in front of the clock pin.
- The stage hash files are not safe for two makes in one build folder at
  once.
- The planned buffer trees stay dont_touch through routing, so a real
  violation on one of those nets would not be repaired by the flow, and the
  SRAM clock lead depends on a router option of the tree builder.
