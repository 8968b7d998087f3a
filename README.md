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

Every figure comes from the run in [runs/08_clean_signoff.rst](runs/08_clean_signoff.rst)
unless another record is named.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C, 250 ps setup uncertainty, 5% OCV | 8.695 ns, slack >= 0 | +0.960 ns slack | 08_clean_signoff |
| hold, 50 ps uncertainty, every corner and mode | slack >= 0 | +0.046 ns slack (shift, fast) | 08_clean_signoff |
| pclk 50 MHz asynchronous, scan shift 25 MHz | slack >= 0 in func and shift | met | 08_clean_signoff |
| I/O budgets: samples 3.5 ns in, events 4.3 ns out, APB 9 ns | as specified | met (sdc, slack) | 08_clean_signoff |
| clk_core insertion delay, every corner | at most 3.0 ns | 1.410 ns (slow) | 08_clean_signoff |
| clk_core skew, every corner, macro clock pins included | at most 0.6 ns | 0.436 ns (slow) | 08_clean_signoff |
| static IR drop at 1.25 times the virus workload's power | at most 2% per rail | 0.376% (VSS), at 74.07 mW | 08_clean_signoff |
| last header symbol to its detection event | at most 12 cycles | 11 cycles | 08_clean_signoff |
| sustained sample rate | 115 Msym/s | 115.01 Msym/s | 08_clean_signoff |
| memory BIST on the final netlist | passes | passes | 08_clean_signoff |
| die area, the RTL-freeze outline | at most 2,958,200 um2 | 2,958,197.76 um2 (1,956.48 x 1,512.00 um) | 08_clean_signoff |
| size | about 32,000 cells | 38,699 synthesized (standard cells), 47,680 placed without fill | 08_clean_signoff |
| starting utilization, outline 1.3 : 1 | 52% | 52.09%, core 1,936.32 x 1,489.32 um | 02_placement |

### Placed cells by origin

| Origin | Cells |
|---|---|
| synthesized logic still in place | 37,360 |
| tie cells, one for up to eight pins within 100 um | 851 |
| port buffers | 188 |
| planned trees of the scan enable, the reset and the gate enables | 1,187 |
| design repair (slew, load, fanout) | 1,762 |
| setup repair | 2,503 |
| clock-gate copies | 1,062 |
| clock tree buffers | 1,192 |
| hold buffers, 1,517 of them on paths into SRAM pins | 1,574 |
| antenna diodes | 1 |
| placed cells without fill | 47,680 |

`make cell-count` gives this table for the final layout. The layout of the
earlier sign-off (runs/05) had 50,125 placed cells; the record of the clean
run gives both columns and the causes of the difference.

## Releases

A release is named by its commit. The repository carries no release tags.

| Release | Commit | Signed-off layout from | Release check |
|---|---|---|---|
| 1.0 | a18273e | `make signoff` on a fresh clone of 093c7e2 ([runs/08](runs/08_clean_signoff.rst)) | `SIGNOFF PASS windhover_bha: 30 passed` ([runs/09](runs/09_release.rst)) |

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

    make own-checks-fail

plants one fault for each own check (a moved macro, a moved pin, a skew
limit below the measured skew, a tied scan input in the final netlist and a
register without reset in the RTL) and fails if a check does not catch it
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
- [doc/release_notes.rst](doc/release_notes.rst): release 1.0
- [doc/design_review.rst](doc/design_review.rst): the review table

## Status

At commit 093c7e2 the design is signed off: one `make signoff` from a fresh
clone gives SIGNOFF PASS, and every own check passes
([runs/08_clean_signoff.rst](runs/08_clean_signoff.rst)). signoff/pending is
empty.

Closed since the earlier sign-off (runs/05):

- The die area goal of the RTL-freeze outline is in the locked limits and
  passes.
- The placed count fell from 50,125 to 47,680 cells, with shared tie cells,
  planned trees for the wide nets, design repair only where a limit is
  broken and the static test pins timed at the tester period in the flow.
- The macro power of the workload is derived from the access counts and the
  kit's energies and added where the analysis falls short
  ([runs/04_power_ir.rst](runs/04_power_ir.rst)).
- Two RTL reads that ran past their arrays give zeros there, and the
  equivalence check runs without taking the reference's unknown values as
  free (the specification, section RTL freeze).
- Three mutant survivors are killed by new bench checks.
- Each own check is seen to fail on a bad input
  ([runs/06_own_checks_fail.rst](runs/06_own_checks_fail.rst)), and the scan
  shift and the four-state reset check run on the final netlist.
- The abstract's obstructions are cut back around every pin, and
  `make views` stops on a pin under an obstruction
  ([runs/07_abstract_pins.rst](runs/07_abstract_pins.rst)).
- `make views` also stops if a timing model's clock tree paths differ from
  the block's own register arrivals, and the integration notes say why the
  model's 1.293 ns and the clock check's 1.410 ns differ and which one the
  top's tree balances against
  ([runs/11_model_clock.rst](runs/11_model_clock.rst)).

Open points, none of which the sign-off bars count as a failure:

- The block has 38,699 synthesized and 47,680 placed cells against the
  planned 32,000, with the search at 16 lanes, the smallest allowed. The
  correlator alone is 22,919 cells against a plan of 14,500. Both counts
  leave out the ten SRAM macros, which the synthesis report's count of
  38,709 includes. The area by unit and by correlator sub-block is in
  [runs/10_area_breakdown.rst](runs/10_area_breakdown.rst) (`make area-breakdown`). Setup repair
  also rebuilt 469 cells of the planned scan enable tree into inverter
  pairs, although that net has 11 ns of slack in the flow.
- Three mutants survive the bench, each changing nothing that a port can
  show under the specified reset protocol and operation: the correlator's
  pending boundary reloaded every cycle (u_detector holds bnd_time and
  bnd_close between boundaries), a write-through read of a logger macro that
  is never read back, and the BIST start-pin edge register without reset
  (its clock runs through every reset, so it loads the synchronizer's reset
  value).
- With the correlator of release 1.1 two more mutants survive, and the
  control bar still passes with 15 of 20
  ([runs/13_correlator_area.rst](runs/13_correlator_area.rst)). A segment's
  negative count without reset shows only after a power-up to a value
  other than zero with no REF write before the first qualified metric, and
  the simulator starts every register at zero. The APB reset synchronizer
  bypassed by an inverted test_mode changes only where within a pclk cycle
  the APB reset is released.
- The bench check that kills the early register write relies on the
  simulator's sampling of a request that lasts one clk_core cycle, which in
  silicon lies inside the synchronizer's metastability window. The
  test-mode reset check takes its baseline from a read in the same run, and
  test_mode high was not simulated on a netlist.
- The power analysis evaluates a macro's conditional energy as if its
  enables were independent. `macro_mw` in the sign-off configuration makes
  up the difference for this workload only, and `scripts/macro_power.py`
  derives it again. The workload's period search covers 22 signatures, so a
  search over a full history (about 2.25 mW more in the signature memory)
  is not part of the power or the drop.
- The DRC ran without the density rules; the SRAM macros are black boxes to
  DRC and LVS. Current density of the grid was not judged.
- The rtl check rests on random cycles for 719 of 23,314 compare points in
  the correlator segments.
- In functional operation each `test_scan_out` bit of the final netlist is
  the last flop of its chain, and several of those flops take no reset, so
  the port is unknown in simulation until they are written. The RTL ties
  it low. The four-state reset check of the netlist leaves `test_scan_out`
  unchecked ([runs/06_own_checks_fail.rst](runs/06_own_checks_fail.rst)).
- The Liberty models of the hand-off views leave out the crossing bounds,
  and their clk_core insertion at the slow corner (1.293 ns) is lower than
  the measured 1.410 ns, whose cause was not found. No chip-level router was
  run against the abstract.
- The own clock check measures clk_core only; the pclk figures in the
  integration notes come from a hand run of the same measurement.
- The stage hash files are not safe for two makes in one build folder at
  once.
