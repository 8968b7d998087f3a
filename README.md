# Windhover-BHA

Windhover-BHA is the beam-hopping illumination analyzer of a satellite
carrier-monitoring receiver. It follows the demodulator's timing recovery on
a beam-hopping DVB-S2X downlink, takes one complex symbol per cycle at
115 Msym/s, marks dwell boundaries, finds superframe headers with a 270-tap
correlator, logs one 128-bit record per dwell, searches the dwell sequence
for the hopping period, and reports on a 64-bit event bus and over APB. It is
one flat block in IHP SG13G2 with ten SRAM macros, full scan, clock gating
and a March memory BIST.

![Placed layout](doc/layout.png)

## Targets and results

Every figure names the run record in [runs/](runs/) that produced it; the
sign-off figures come from the whole run recorded in
[runs/05_signoff.rst](runs/05_signoff.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C, 250 ps setup uncertainty, 5% OCV | 8.695 ns, slack >= 0 | +0.662 ns slack | 05_signoff |
| hold, 50 ps uncertainty, every corner | slack >= 0 | +0.066 ns slack | 05_signoff |
| pclk 50 MHz asynchronous, scan shift 25 MHz | slack >= 0 in func and shift | met | 05_signoff |
| I/O budgets: samples 3.5 ns in, events 4.3 ns out, APB 9 ns | as specified | met (sdc, slack) | 05_signoff |
| clk_core insertion delay, every corner | at most 3.0 ns | 1.423 ns (slow) | 03_routing_congestion |
| clk_core skew, every corner, macro clock pins included | at most 0.6 ns | 0.478 ns (slow) | 03_routing_congestion |
| static IR drop at 1.25 times the virus workload's power | at most 2% per rail | 0.39% (VSS) | 04_power_ir |
| last header symbol to its detection event | at most 12 cycles | 11 cycles | 05_signoff |
| sustained sample rate | 115 Msym/s | 115.01 Msym/s | 05_signoff |
| memory BIST on the final netlist | passes | passes | 05_signoff |
| size | about 32,000 cells | 39,175 cells synthesized | 01_synthesis_lanes |
| starting utilization, outline 1.3 : 1 | 52% | 52.09%, core 1,936.32 x 1,489.32 um | 02_placement |

## Using it

The repository needs the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, the
open tools OpenROAD, Verilator and KLayout, the team's synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
and the sign-off command `signoff`, which judges every result and is a
required tool. Make `build/` a link to a scratch folder if you like; every
result is rebuilt from the committed files.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design and bench checks, the flow
through placement (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
equivalence check of the placed netlist against the RTL, the early sign-off
on the placed DEF, the floorplan and scan check, the memory BIST fault cases
and the four-state reset check.

    make signoff

builds the layout to GDS, runs the whole sign-off
(`signoff run signoff/windhover_bha.toml`) and then the project's own checks
of what the command does not measure: the clock tree's insertion delay and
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
- [doc/design_review.rst](doc/design_review.rst): the review table

## Status

As of commit 6356a79 the design is signed off: the whole run of the sign-off
command gives SIGNOFF PASS, and the project's own checks pass
([runs/05_signoff.rst](runs/05_signoff.rst)). signoff/pending is empty. The
RTL is frozen (see the specification).

Open points, none of which the sign-off bars count as a failure:

- The block has 39,175 cells against the planned 32,000, with the search at
  16 lanes, the smallest allowed. The correlator alone is 22,900 cells
  against a plan of 14,500.
- Three mutants survive the bench. They change nothing that a port can show
  under the specified reset protocol and operation: the correlator's pending
  boundary reloaded every cycle (u_detector holds bnd_time and bnd_close
  between boundaries), a write-through read of a logger macro that is never
  read back, and the BIST start-pin edge register without reset (its clock
  runs through every reset, so it loads the synchronizer's reset value).
  The mismatch-allowance mutant of the search lanes sat in lane 8 alone,
  which the odd-dwell test never makes the winner (period 24 is in lane 7).
  It is now caught by a tolerance sweep that makes every lane win once with
  its whole allowance spent. The APB reset bypass and the register write one
  cycle earlier in its APB transfer are caught by the resets run.
- The DRC ran without the density rules; the SRAM macros are black boxes to
  DRC and LVS.
- In functional operation each `test_scan_out` bit of the final netlist is
  the last flop of its chain, and several of those flops take no reset, so
  the port is unknown in simulation until they are written. The RTL ties
  it low. The four-state reset check of the netlist leaves `test_scan_out`
  unchecked ([runs/06_own_checks_fail.rst](runs/06_own_checks_fail.rst)).
- The Liberty models of the hand-off views leave out the crossing bounds,
  and the abstract's TopMetal2 obstruction covers the gaps between the taps.

