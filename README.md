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

Every figure is that of release 1.1 and comes from the run in
[runs/14_clean_signoff.rst](runs/14_clean_signoff.rst) unless another
record is named. The figures of release 1.0 are in
[runs/08_clean_signoff.rst](runs/08_clean_signoff.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C, 250 ps setup uncertainty, 5% OCV | 8.695 ns, slack >= 0 | +0.337 ns slack | 14_clean_signoff |
| hold, 50 ps uncertainty, every corner and mode | slack >= 0 | +0.091 ns slack (fast) | 14_clean_signoff |
| pclk 50 MHz asynchronous, scan shift 25 MHz | slack >= 0 in func and shift | met, reset removal in shift +0.173 ns (fast) | 14_clean_signoff |
| I/O budgets: samples 3.5 ns in, events 4.3 ns out, APB 9 ns | as specified | met (sdc, slack) | 14_clean_signoff |
| clk_core insertion delay, every corner | at most 3.0 ns | 1.767 ns (slow) | 14_clean_signoff |
| clk_core skew, every corner, macro clock pins included | at most 0.6 ns | 0.522 ns (slow) | 14_clean_signoff |
| static IR drop at 1.25 times the virus workload's power | at most 2% per rail | 0.310% (VSS), at 66.21 mW | 14_clean_signoff |
| last header symbol to its detection event | at most 12 cycles | 11 cycles | 14_clean_signoff |
| sustained sample rate | 115 Msym/s | 115.01 Msym/s | 14_clean_signoff |
| memory BIST on the final netlist | passes | passes | 14_clean_signoff |
| die area | at most 2,958,200 um2 | 2,899,157.18 um2 (1,936.80 x 1,496.88 um) | 14_clean_signoff |
| size | about 32,000 cells | 34,934 synthesized (standard cells), 42,795 placed without fill | 14_clean_signoff |
| starting utilization, outline 1.3 : 1 | 52% | 51.91%, core 1,916.64 x 1,474.20 um | 14_clean_signoff |

### Placed cells by origin

| Origin | Release 1.0 | Release 1.1 |
|---|---|---|
| synthesized logic still in place | 37,360 | 34,788 |
| tie cells, one for up to eight pins within 100 um | 851 | 964 |
| port buffers | 188 | 188 |
| planned trees of the scan enable, the reset and the gate enables | 1,187 | 2,221 |
| design repair (slew, load, fanout) | 1,762 | 821 |
| setup repair | 2,503 | 107 |
| clock-gate copies | 1,062 | 1,886 |
| clock tree buffers | 1,192 | 949 |
| hold cells, most of them on paths into SRAM pins | 1,574 | 867 |
| antenna diodes | 1 | 4 |
| placed cells without fill | 47,680 | 42,795 |

`make cell-count` gives this table for the final layout, and
`make area-breakdown` the synthesized cells and area by unit and by
correlator sub-block ([runs/10_area_breakdown.rst](runs/10_area_breakdown.rst)).

## Releases

A release is named by its commit. The repository carries no release tags.

| Release | Commit | Signed-off layout from | Release check |
|---|---|---|---|
| 1.0 | a18273e | `make signoff` on a fresh clone of 093c7e2 ([runs/08](runs/08_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` ([runs/09](runs/09_release.rst)) |
| 1.1 | c0a2957 | `make signoff` on a fresh clone of 6f54ce4 ([runs/14](runs/14_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` ([runs/15](runs/15_release.rst)) |

To rebuild a release, clone the repository, check out its commit, make
`build/` empty (or a link to an empty folder) and run `make signoff`, then
`make views` for the hand-off views. Every stage is rebuilt from the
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

## Using it

The repository needs the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, the
open tools OpenROAD, Verilator and KLayout, the team's synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
and the sign-off command `signoff`, which judges every result and is a
required tool. Make `build/` a link to a scratch folder if you like; every
result is rebuilt from the committed files.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design and bench checks, the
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
all eight chains and the BIST fault cases. `make views` writes the hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC) to `build/views`.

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
register without reset in the RTL and a delay-line bit left out of the
sign-off run's activity) and fails if a check does not catch it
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 and 1.1
- [doc/design_review.rst](doc/design_review.rst): the review table

## Status

At commit 6f54ce4 the design is signed off as release 1.1: one
`make signoff` from a fresh clone gives SIGNOFF PASS, and every own check
passes ([runs/14_clean_signoff.rst](runs/14_clean_signoff.rst)).
signoff/pending is empty, and the testbench is held at release 1.0.

Closed in release 1.1:

- The area is measured by unit and by correlator sub-block
  ([runs/10_area_breakdown.rst](runs/10_area_breakdown.rst)), with one
  synthesized count (38,699 standard cells in release 1.0, the sign-off's
  count without the ten macros).
- The reference store no longer forms a routing hub, and the layout needs
  no padding cells.
- Setup repair leaves the planned scan enable tree alone, and design and
  setup repair add 928 cells instead of 4,265.
- Hold into the SRAMs takes 867 delay cells instead of 1,574 buffers.
- The removal check of ``presetn`` in shift mode is timed in the flow and
  has +0.173 ns at the fast corner, against +0.046 ns in release 1.0.
- `make views` stops if a timing model's clock tree paths differ from the
  block's own register arrivals, and the integration notes say which
  insertion figure the top's tree balances against
  ([runs/11_model_clock.rst](runs/11_model_clock.rst)).

Open points, none of which the sign-off bars count as a failure:

- The block has 34,934 synthesized and 42,795 placed cells against the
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
- Seven mutants survive the held testbench, and both bars pass (28 of 30
  and 15 of 20). Three are those of release 1.0: the correlator's pending
  boundary reloaded every cycle (u_detector holds bnd_time and bnd_close
  between boundaries), a write-through read of a logger macro that is
  never read back, and the BIST start-pin edge register without reset (its
  clock runs through every reset, so it loads the synchronizer's reset
  value). Four are new. A segment's negative count without reset shows only
  after a power-up to a value other than zero with no REF write before the
  first qualified metric. The core reset taken straight from its port by an inverted test_mode
  (mutant 98) is now killed by run "resets", which releases the core reset
  with a symbol in every cycle (runs/16_mutant_survivors.rst). `apb_prdata` with one bit set while the slave is idle is
  never sampled by an APB master, which reads PRDATA only when a read
  completes. The logger's signature gate with an inverted clock loads the
  same signature half a cycle early, and the search reads it only after
  `sig_valid` a cycle later. The testbench is held, so none of these got a
  new test.
- The two last correlator changes (counts in the segments, narrower
  squares) rest on the compare testbench, because the equivalence checker
  did not decide them in 900 s. The search unit and the register map were
  proved with registers free, not paired.
- The bench check that kills the early register write relies on the
  simulator's sampling of a request that lasts one clk_core cycle, which in
  silicon lies inside the synchronizer's metastability window. The
  test-mode reset check takes its baseline from a read in the same run, and
  test_mode high was not simulated on a netlist.
- The power analysis evaluates a macro's conditional energy as if its
  enables were independent. `macro_mw` in the sign-off configuration makes
  up the difference for this workload only, and `scripts/macro_power.py`
  derives it again (the same values in release 1.1). The workload's period
  search covers 22 signatures, so a search over a full history (about
  2.25 mW more in the signature memory) is not part of the power or the
  drop.
- The DRC ran without the density rules; the SRAM macros are black boxes to
  DRC and LVS. Current density of the grid was not judged.
- The rtl check rests on random cycles for 388 of 23,314 compare points in
  the correlator segments (719 in release 1.0).
- In functional operation each `test_scan_out` bit of the final netlist is
  the last flop of its chain, and several of those flops take no reset, so
  the port is unknown in simulation until they are written. The four-state
  reset check of the netlist leaves `test_scan_out` unchecked.
- The Liberty models of the hand-off views leave out the crossing bounds.
  No chip-level router was run against the abstract.
- The own clock check measures clk_core only, and counts the driving
  buffer in front of the clock pin.
- The stage hash files are not safe for two makes in one build folder at
  once.
- The planned buffer trees stay dont_touch through routing, so a real
  violation on one of those nets would not be repaired by the flow, and the
  SRAM clock lead depends on a router option of the tree builder.
