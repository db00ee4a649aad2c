# Scarab-RAST

Scarab-RAST is the anti-aliased symbology rasterizer of a cockpit display
graphics generator. It takes wide lines, arcs and convex polygons as a 64-bit
primitive stream, sets each one up as up to four edge equations in pixel
distance, walks it as spans and blends every covered pixel into a frame-buffer
cache held in four hardened raster slices, which write dirty lines back to
display memory. It is built in IHP SG13G2 for a 155 MHz core clock with 20
two-port 256 x 32 SRAMs, and taken to sign-off at two levels: the raster
slice, hardened once and placed four times, and the top. Releases 1.0
and 1.1 are each signed off at both levels.

![Routed top](runs/top_routed.png)

The picture is the routed top (3,741.6 x 1,870.68 um) of run T20, release
1.1. The four slices lie along the south edge, and the top's logic, SRAMs and
band registers above them; the spare modules are too small to show at this
scale. The routed slice of run S9 (909.6 x 1,247.4 um) is in
[runs/slice_routed.png](runs/slice_routed.png).

**Status: release 1.1 is commit f47f9ff, run T20**, signed off at both levels
by `make signoff` from a clean checkout of that commit (1 h 30 min). It
rebuilt both levels to GDS with their spare cells, ran the sign-off command
whole on each, ran every own check and built the hand-off views:

    SIGNOFF PASS raster_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scarab_rast: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars (`signoff run signoff/NAME.toml --release`, each level into
its own folder) on T20's build in the same checkout gave SIGNOFF PASS at both
levels, 30 checks at the slice and 31 at the top, the record check among
them:

    SIGNOFF PASS raster_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS scarab_rast: 31 passed; not applicable: frozen, rebuilt, faults

**Release 1.0 is commit e06cff0, run T17**, signed off at both levels by
`make signoff` from a clean checkout of that commit and by the release bars
on its build (runs/signoff_T17.txt). It stays buildable from its commit.

The first release-1.1 run, T19 at commit a57ea7e, passed the slice and failed
one gate-level item at the top: the bench's test-mode run on the final
netlist, where a read still in flight when a load began saw `reg_ack` rise at
the top's first shift with its chain neighbour's captured state. Since then
the register port's output registers lead chain 0, `reg_ack` first, so a
load's first shift gives it the test controller's `scan_in[0]` bit, and the
top's spare flops run on the unit gates, which stop them when their unit
idles; T19 had hung them on the always-open top gate and the top's idle power
had risen to 9.1 percent. Neither change touches the RTL (runs/release_1_1.rst).

The own checks of T20 all passed: scan shift simulations of both levels,
equivalence, the four-state checks of RTL and netlist, flat timing, group
skew and stagger, clock slew, hold-buffer share, the sequencer proof, the
pipeline assertions, the spare-cell check, idle power, each level's
shift-workload drop, the full-die drop, the power checks' own test and the
hand-off SDC check. The summary lines of both levels' runs are in
[runs/signoff_T20.txt](runs/signoff_T20.txt), the hand-off views' list in
[runs/handoff_T20.txt](runs/handoff_T20.txt), and the runs of this release in
[runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.1 adds spare cells at both levels for a later metal-only change (26
modules in the slice, 75 at the top, 19 cells each), gives each bit of the ID
register a tie cell of its own, and writes the hand-off SDC as plain SDC for
each mode and corner and the SPEF with its capacitances scaled to the corner.
The RTL changed only for the ID ties (commit 185d7ef); the function is
unchanged.

## Release 1.1 against release 1.0

Sign-off figures at the slow corner unless marked; release 1.0's per-mode
slacks come from the sign-off command's slack check on release 1.0's layout
rebuilt from its build files before the spare cells went in, which gave
T17's figures.

| Figure | Release 1.0 (T17) | Release 1.1 (T20) |
|---|---|---|
| Slice setup, func and capture / shift | +0.473 / +1.687 ns | +0.493 / +1.656 ns |
| Slice hold at fast, every mode | +0.103 ns | +0.099 ns |
| Top setup, func / capture / shift | +0.230 / +0.230 / +0.787 ns | +0.126 / +0.185 / +0.298 ns |
| Top hold at fast, every mode | +0.085 ns | +0.084 ns |
| Slice utilization (flow report) | 62.37% | 63.12% |
| Top row fill (flow report) | 81.89% | 82.78% |
| Standard-cell area, slice / top | 453,881 / 1,486,057 um2 | 459,330 / 1,502,209 um2 |
| Spare cells, slice / top | none | 5,850 um2 (1.27%) / 16,874 um2 (1.12%) |
| Power at the workload, slice / top (sign-off) | 32.74 / 220.5 mW | 32.25 / 217.5 mW |
| Idle power, slice / top (own check) | 0.0% / 7.9% | 0.0% / 7.5% |
| Static drop, top (sign-off) | 0.74% VDD, 0.75% VSS | 0.73% VDD, 0.74% VSS |
| Shift-workload drop, slice / top (own check) | 0.069% / 0.908% | 0.069% / 0.858% |
| Full-die drop, peak / shift (own check) | 0.609% / 0.892% | 0.623% / 0.804% |
| Hold buffers, slice / top (own check) | 0.43% / 0.52% | 0.42% / 0.60% |
| Chain lengths, slice | 1,293, 1,293, 1,292 | 1,302, 1,302, 1,300 |
| Chain lengths, top chains 0 to 3 | 2,607, 2,607, 2,607, 2,606 | 2,626, 2,626, 2,626, 2,624 |
| Closest stagger between groups (own check) | 7.779 ns | 7.757 ns |
| Skew within a group, worst (own check) | 0.176 ns (top) | 0.170 ns (top) |

## Targets and results

Figures are from run T20 at commit f47f9ff (release 1.1) unless another run
is named ([runs/README.rst](runs/README.rst)); sign-off figures are the
sign-off command's own, and "own check" marks the project's scripts.

| Target (specification) | Slice | Top |
|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty, every mode | +0.493 ns (sign-off) | func +0.126, capture +0.185, shift +0.298 ns (sign-off) |
| Hold at slow and fast, every mode | +0.099 ns (sign-off) | +0.084 ns (sign-off) |
| Flat timing across both levels, both corners, all modes | setup +0.271, hold +0.057 ns at worst (own check) | setup +0.060, hold +0.070 ns at worst (own check) |
| Skew within each shift group, at most 0.8 ns | 0.065 ns (own check) | at most 0.170 ns in any group (own check) |
| Shift edges of the groups at least 5 ns apart | | 7.757 ns closest (own check) |
| Hold buffers under 2% of cell area | 0.42% (own check) | 0.60% (own check) |
| Idle power at most 15% of full load | 0.0% (own check) | 7.5% (own check) |
| Slice utilization 62% (60 to 64%) | 63.12% (flow report), with the spare cells | |
| Channels between slices at most 25 um | | 20 um, no rows |
| Outline 2:1, under 7 mm2 (goals: die 7,000,000 um2, slice 1,134,636 um2) | 909.6 x 1,247.4 um, 1,134,636 um2 (sign-off goal met) | 3,741.6 x 1,870.68 um, 6.999 mm2 (sign-off goal met) |
| Synthesized cells (limits: slice 46,000, top 169,000) | 21,473 (sign-off) | 84,578 (sign-off) |
| Mutants: 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20 (sign-off) | 26 of 30, 20 of 20 (sign-off) |
| Coverage of lines and branches, at least 90% | 100%, 100% (sign-off) | 100%, 100% (sign-off) |
| Gate-level runs of the bench on the synthesized and final netlists | 20 of 20 (sign-off) | 24 of 24 (sign-off) |
| Sustained workload, cycles per cached 1,200-pixel span, at most 100 | 100 (bench; no goal at the slice) | 100 (bench; sign-off goal met) |
| Static IR drop, shares 0.64% (slice) and 0.96% (top) | 0.065% (sign-off); shift workload 0.069% (own check) | 0.73% VDD, 0.74% VSS (sign-off); shift workload 0.858% (own check) |
| Full-die IR with both grids, at most 1.6% | | peak 0.623%, shift 0.804% (own check) |
| Router DRC, DRC deck, antennas, LVS | clean (sign-off) | clean (sign-off); stricter antenna check on T20's GDS: 0 items (own check) |
| Equivalence of the last netlist with the RTL | proved (sign-off; own job) | proved (sign-off; own job) |
| Spare cells, 1 to 2% of the cell area, every logic cell within 150 um | 1.27%, 121.6 um (own check) | 1.12%, 111.1 um, 32 ID ties with one load each (own check) |
| Hand-off SDC and SPEF read back to the constraints within 1 ps | every mode and corner (own check) | every mode and corner (own check) |

The sustained workload run also gives 2,324 cycles per 1,200-pixel span on
rows that are not cached (first touch).

## Closed and open

Closed:

- The spare cells of both levels: 26 modules in the slice and 75 at the top
  on an even grid over each region of rows, placed and fixed by a stage of
  the flow, tied and left open, with the spare flops on their groups' chains.
  The spare-cell check passes on both final layouts and fails on each of its
  16 planted faults (`make spare-cells-test`, in CI).
- The ID register's 32 ties, one to a bit, kept through synthesis and the
  tie repair, each with one load near the register port.
- The hand-off SDC views are plain SDC for each mode and corner, with the
  reference pins, values and set_propagated_clock written out, and read back
  to the constraints within 1 ps at every port and endpoint, every mode and
  both corners, at both levels (`make handoff-sdc`); the SPEF views carry
  their corner's capacitances in 1 pF and read back to the flow's corner
  parasitics within 1 ps. `make handoff-sdc-test`, in CI, shows the check
  failing on 11 planted faults.
- Both levels are signed off in release 1.1 (T20), from one clean `make
  signoff` of the release commit, with the release bars on T20's build
  (SIGNOFF PASS at both levels, 30 and 31 checks, the record check among
  them).
- The top's gate-level test-mode run on the final netlist, which failed in
  T19: the register port's output registers lead chain 0 (Specification,
  section Scan chains), and the run passes from every start in T20.
- The top's idle power, which rose to 9.1 percent in T19 with the spare
  flops on the top gate: they run on the unit gates since, and the top idles
  at 7.5 percent of its workload's in T20 (7.9 in release 1.0).
- Releases are named by commit and run (release 1.0: e06cff0, T17; release
  1.1: f47f9ff, T20).
- CI (`make ci` through `.ci/run`) passed at f47f9ff, the release commit,
  from a clean checkout with an empty HOME and no lock folder beside it,
  exit 0 in 19 minutes.

Open:

- The top's setup margin in sign-off fell from +0.230 to +0.126 ns in func at
  the slow corner, and in shift from +0.787 to +0.298 ns; the flow's own
  report reads +0.063 ns, short of the ECO stage's 0.1 ns aim, which its two
  repair rounds did not reach (runs/release_1_1.rst, T18 and T20).
- The top's hold buffers rose from 0.49 to 0.60 percent of the cell area
  between T19 and T20, and its row fill from 82.14 to 82.78 percent, inside
  the limits but with less room for a later change.
- The flow's timer reads the routed wires 2 to 178 ps worse than sign-off's
  on the worst endpoints, and placement and clock-tree repair still time on
  unscaled estimates, so correlation within 20 ps is not reached
  (runs/parasitic_correlation.rst). In T20 the open timer of the hand-off
  check read the plain SDC views on the hand-off SPEF 0.006 to 0.234 ns worse
  than sign-off's own extraction in setup and hold (runs/release_1_1.rst).
- The sign-off command's rtl check compares 308 of the top's 33,702 points
  and 225 of the slice's 12,972 by 20,000 random cycles rather than by proof
  (T20).
- The rim distance is the specification's quadratic form, which departs
  from the true distance to the circle by up to 25 of 255 in coverage at
  radius 2 (about 2 at radius 100), as the model test's sweep shows.
- Two guard terms in the slice, the move term of the L1 advance and the
  input term of the flush start, cannot be reached from the ports, since the
  top sends nothing during a flush. A mutant in either would survive.
- Top mutants 0, 6, 9 and 16 survive, as in release 1.0; each was followed to
  the ports (runs/top_closure.rst). Slice mutants 1 and 25, which set
  line_tags' dirty bits early, survive; the reason that no read of a dirty
  bit sees them is reasoned from the RTL and not proved.
- The review findings and their covering runs are in doc/design_review.rst.

## Hand-off views

`make handoff`, the last step of `make signoff`, writes each level's views for
chip integration into build/handoff/raster_slice and build/handoff/scarab_rast:
GDS (the top merged with the slices and its SRAMs), abstract LEF, Liberty at
the slow and the fast corner, the routed netlist, SPEF at both corners with
every capacitance scaled to its corner in a unit of 1 pF, plain SDC of func,
shift and capture at each corner with the reference pins and set_propagated_clock
written out and nothing sourced, the spare-cell list, the scan chain table,
the top's stagger table and group skew report, the drop reports and the SDC
read-back report. It fails on a missing or empty view and where a level's LEF,
Liberty and netlist list different ports (`make handoff-test`), and its first
step, `make handoff-sdc`, times every plain SDC against the project's
constraints and every SPEF view against the flow's corner parasitics in two
single-corner sessions of the open timer and fails past 1 ps at any port or
endpoint (`make handoff-sdc-test` plants 11 faults). doc/integration.rst
describes each view, the pin map, the supply taps, the clocks and budgets,
the reset lengths, the test controller's sequence and what a metal-only
change may use. In T20 both levels' views passed that check (19 views of the
slice and 20 of the top, 360 and 361 signal ports), and every plain SDC read
back to its constraints with no difference and every SPEF view to the flow's
corner parasitics within 0.142 ps; the list with sizes and the read-back
reports are in runs/handoff_T20.txt. The views themselves are build products and are
not committed.

## Using it

The repository needs the installed tools named in tools/README.rst, the IHP
SG13G2 kit at `$PDK_ROOT`, and the sign-off command `signoff`, which judges
every level. `.ci/run` calls the test command:

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the model's test, the shift sequencer's proof, the
four-state reset check, the pipeline assertions (`make pipeline-asserts`,
which binds the line-move rules into every slice for the bench's ordering
and stress runs) with their planted-fault test, the gate-enable assertion's planted-fault test
(`make gate-enable-test`), the hand-off check's planted-fault test (`make
handoff-test`), the planted-fault tests of the own checks, the flow at
full size through detailed routing and the ECO stage at both levels, the early sign-off run and
the floorplan and scan check on each placed level, the router and slack check
of each routed level, the slice's scan shift simulation, the spare-cell check
of both routed levels with its planted-fault test (`make spare-cells`, `make
spare-cells-test`), the hand-off SDC check's planted-fault test (`make
handoff-sdc-test`), and the equivalence of each level's last netlist with its
RTL. `make signoff` rebuilds both levels
from a clean checkout to GDS, runs the sign-off command whole on each with
`--record`, and the scan shift simulations, equivalence, four-state, timing,
spare-cell and power checks, in lanes with a log each under build/signoff_logs,
and last `make handoff` (1 h 30 min in T20). Other targets: `make slice-final`, `make top-final`, `make model`
(protocol models, outside CI), `make equiv`, `make scan-shift`,
`make timing-checks`, `make power-checks`, and `make antenna-strict` (the
stricter antenna check on the top's GDS, 35 minutes on T15's GDS, outside CI and
`make signoff`) with its test `make antenna-strict-test`.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking.
- doc/interface.rst: ports and registers.
- doc/integration.rst: notes for chip integration.
- doc/design_review.rst: review findings and their covering runs.
- runs/: the runs table and records.
- tools/README.rst: the tools, their versions and which runs each step.
