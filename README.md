# Scarab-RAST

Scarab-RAST is the anti-aliased symbology rasterizer of a cockpit display
graphics generator. It takes wide lines, arcs and convex polygons as a 64-bit
primitive stream, sets each one up as up to four edge equations in pixel
distance, walks it as spans and blends every covered pixel into a frame-buffer
cache held in four hardened raster slices, which write dirty lines back to
display memory. It is built in IHP SG13G2 for a 155 MHz core clock with 20
two-port 256 x 32 SRAMs, and taken to sign-off at two levels: the raster
slice, hardened once and placed four times, and the top.

![Routed top](runs/top_routed.png)

The picture is the routed top (3,741.6 x 1,870.68 um) of run T23, release
1.2. The four slices lie along the south edge, and the top's logic, SRAMs and
band registers above them; the spare modules are too small to show at this
scale. The routed slice of run S9 (909.6 x 1,247.4 um) is in
[runs/slice_routed.png](runs/slice_routed.png).

**Status: release 1.2 is commit 8b6082e, run T23.** `make signoff` from a
clean checkout of that commit (1 h 37 min) rebuilt both levels to GDS, ran the
sign-off command whole on each and ran the own checks:

    SIGNOFF PASS raster_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scarab_rast: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed but one. The hand-off SDC check, the first step of
`make handoff`, failed at the top at one endpoint of 43,218 in shift mode at
the slow corner: the hand-off SPEF and the flow's corner SPEF, whose
capacitances agree to 8 significant digits, gave hold slacks 1.080 ps apart
against the check's 1 ps, because the open timer's output slew at that net
moves by 3.2 ps for a change of one part in 10^7 in the capacitance unit. The
item stands in signoff/pending, and the rest of the hand-off views were built
from the same checkout and passed their port check
([runs/handoff_T23.txt](runs/handoff_T23.txt)).

The release bars (`signoff run signoff/NAME.toml --release`, each level into
its own folder) on T23's build in the same checkout gave SIGNOFF PASS at both
levels, 30 checks at the slice and 31 at the top, the record check among
them:

    SIGNOFF PASS raster_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS scarab_rast: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.2 changes the top's RTL in four places, each with a test that fails
on release 1.1's RTL:

- The edge setup's bound on |u| rounds up, and the row walker widens each
  crossing by 1/512 pixel, so every span bound errs outward.
- The queue takes the second and third beats of a primitive whatever
  CONTROL.enable holds.
- The register port's held access has no reset.
- `reg_ack` alone decides an acknowledge that meets a core reset.

The flow builds the top's
scan-enable buffer tree by place. The slice's RTL and flow are unchanged.
Release 1.2 is a new layout run of both levels, and no ECO or metal-change
script was written for it. The documents also state eight points that a
reader had to guess at before, among them the accuracy limit for long
primitives, the order of a line's written-back words and the clocks'
frequency tolerance. The causes and runs are in runs/release_1_2.rst.

**Release 1.1 is commit f47f9ff, run T20**, and **release 1.0 is commit
e06cff0, run T17**, each signed off at both levels by `make signoff` from a
clean checkout of its commit and by the release bars on its build
(runs/signoff_T20.txt, runs/signoff_T17.txt). Both stay buildable from their
commits.

The summary lines of both levels' runs are in
[runs/signoff_T23.txt](runs/signoff_T23.txt), and the runs of this release in
[runs/release_1_2.rst](runs/release_1_2.rst).

## Release 1.2 against release 1.1

Sign-off figures at the slow corner unless marked.

| Figure | Release 1.1 (T20) | Release 1.2 (T23) |
|---|---|---|
| Slice setup, func and capture / shift | +0.493 / +1.656 ns | +0.493 / +1.656 ns |
| Slice hold at fast, every mode | +0.099 ns | +0.099 ns |
| Top setup, func / capture / shift | +0.126 / +0.185 / +0.298 ns | +0.209 / +0.209 / +0.751 ns |
| Top hold at fast, every mode | +0.084 ns | +0.073 ns |
| Top setup in the flow's ECO stage | +0.063 ns | +0.131 ns, nothing to repair |
| Top row fill (flow report) | 82.78% | 83.19% |
| Standard-cell area, top | 1,502,209 um2 | 1,509,525 um2 |
| Synthesized cells, top | 84,578 | 84,784 |
| Power at the workload, top (sign-off) | 217.5 mW | 217.0 mW |
| Idle power, top (own check) | 7.5% | 7.9% |
| Static drop, top (sign-off) | 0.73% VDD, 0.74% VSS | 0.73% VDD, 0.74% VSS |
| Shift-workload drop, top (own check) | 0.858% | 0.858% |
| Full-die drop, peak / shift (own check) | 0.623% / 0.804% | 0.604% / 0.777% |
| Hold buffers, top (own check) | 0.60% | 0.57% |
| Closest stagger between groups (own check) | 7.757 ns | 7.795 ns |
| Skew within a group, worst (own check) | 0.170 ns (top) | 0.185 ns (top) |
| Top mutants, all / control (sign-off) | 26 of 30 / 20 of 20 | 26 of 30 / 19 of 20 |

## Targets and results

Figures are from run T23 at commit 8b6082e (release 1.2) unless another run
is named ([runs/README.rst](runs/README.rst)); sign-off figures are the
sign-off command's own, and "own check" marks the project's scripts.

| Target (specification) | Slice | Top |
|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty, every mode | +0.493 ns (sign-off) | func +0.209, capture +0.209, shift +0.751 ns (sign-off) |
| Hold at slow and fast, every mode | +0.099 ns (sign-off) | +0.073 ns (sign-off) |
| Flat timing across both levels, both corners, all modes | setup +0.271, hold +0.057 ns at worst (own check) | setup +0.131, hold +0.023 ns at worst (own check) |
| Skew within each shift group, at most 0.8 ns | 0.065 ns (own check) | at most 0.185 ns in any group (own check) |
| Shift edges of the groups at least 5 ns apart | | 7.795 ns closest (own check) |
| Hold buffers under 2% of cell area | 0.42% (own check) | 0.57% (own check) |
| Idle power at most 15% of full load | 0.0% (own check) | 7.9% (own check) |
| Slice utilization 62% (60 to 64%) | 63.12% (flow report), with the spare cells | |
| Channels between slices at most 25 um | | 20 um, no rows |
| Outline 2:1, under 7 mm2 (goals: die 7,000,000 um2, slice 1,134,636 um2) | 909.6 x 1,247.4 um, 1,134,636 um2 (sign-off goal met) | 3,741.6 x 1,870.68 um, 6.999 mm2 (sign-off goal met) |
| Synthesized cells (limits: slice 46,000, top 169,000) | 21,473 (sign-off) | 84,784 (sign-off) |
| Mutants: 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20 (sign-off) | 26 of 30, 19 of 20 (sign-off) |
| Coverage of lines and branches, at least 90% | 100%, 100% (sign-off) | 100%, 100% (sign-off) |
| Gate-level runs of the bench on the synthesized and final netlists | 20 of 20 (sign-off) | 24 of 24 (sign-off) |
| Sustained workload, cycles per cached 1,200-pixel span, at most 100 | 100 (bench; no goal at the slice) | 100 (bench; sign-off goal met) |
| Static IR drop, shares 0.64% (slice) and 0.96% (top) | 0.065% (sign-off); shift workload 0.069% (own check) | 0.73% VDD, 0.74% VSS (sign-off); shift workload 0.858% (own check) |
| Full-die IR with both grids, at most 1.6% | | peak 0.604%, shift 0.777% (own check) |
| Router DRC, DRC deck, antennas, LVS | clean (sign-off) | clean (sign-off); stricter antenna check on T23's GDS: 0 items (own check) |
| Equivalence of the last netlist with the RTL | proved (sign-off; own job) | proved (sign-off; own job) |
| Spare cells, 1 to 2% of the cell area, every logic cell within 150 um | 1.27%, 121.6 um (own check) | 1.12%, 111.1 um, 32 ID ties with one load each (own check) |
| Hand-off SDC and SPEF read back to the constraints within 1 ps | every mode and corner (own check) | every mode and corner but one endpoint: 1.080 ps between the SPEF views in shift at the slow corner (own check failed; signoff/pending) |

The sustained workload run also gives 2,324 cycles per 1,200-pixel span on
rows that are not cached (first touch).

## Closed and open

Closed:

- The four functional faults of release 1.1 (review rows F1 to F4 in
  doc/design_review.rst). Their tests pass: `+test=shapes` and
  `+test=registers` in the bench, and `make register-port-test`, which runs
  register_port alone with a skewed reset tree (in CI and `make signoff`).
- The top's setup margin: +0.209 ns in func and +0.751 ns in shift in T23,
  and the flow's ECO stage reads +0.131 ns, above its 0.1 ns aim, with
  nothing to repair.
- The spare cells of both levels: 26 modules in the slice and 75 at the top
  on an even grid over each region of rows, placed and fixed by a stage of
  the flow, tied and left open, with the spare flops on their groups' chains.
  The spare-cell check passes on both final layouts and fails on each of its
  16 planted faults (`make spare-cells-test`, in CI).
- The ID register's 32 ties, one to a bit, kept through synthesis and the
  tie repair, each with one load near the register port.
- The hand-off SDC views are plain SDC for each mode and corner, with the
  reference pins, values and set_propagated_clock written out, and read back
  to the constraints with no difference at every port and endpoint, every
  mode and both corners, at both levels in T23 (`make handoff-sdc`). The
  SPEF views carry their corner's capacitances in 1 pF. `make
  handoff-sdc-test`, in CI, shows the check failing on 11 planted faults.
- Releases are named by commit and run (release 1.0: e06cff0, T17; release
  1.1: f47f9ff, T20; release 1.2: 8b6082e, T23).
- CI (`make ci` through `.ci/run`) passed at 8b6082e, the release commit,
  from a clean checkout with an empty HOME and no lock folder beside it,
  exit 0 in 20 minutes.

Open:

- The hand-off SDC check failed in T23 at one endpoint: the top's SPEF view
  and the flow's corner SPEF gave hold slacks 1.080 ps apart at
  `u_span_distributor.u_span_seed.curve3[22]` in shift mode at the slow
  corner, against the check's 1 ps (every other port and endpoint within
  0.845 ps). The two files hold the same capacitances to 8 significant digits,
  and a change of one part in 10^7 in the capacitance unit moves the open
  timer's slew at the driving net by 3.2 ps, so the gap lies in the timer's
  delay calculation and the check cannot hold 1 ps at every endpoint of the
  top. The check is unchanged and the item stands in signoff/pending.
- Top control mutant 100 (clock_control, `ring[3]` stuck at 1 as the
  condition on which the top's scan-enable copy takes copy 3) is in this
  release's draw again and survives in T23, where the sign-off command
  proved none of the top's mutants equivalent. Copy 3 changes only at an edge
  of group 2's slot at which some copy is high, so the ring stands at group
  3's slot on the next edge and the top's copy takes the new value there in
  either case. Review row C5 records an induction proof of
  `scan_enable[4] == scan_enable[3] || ring[3]`, run outside the repository,
  that makes the mutant's update equal the original's; no test can catch
  it, and none was added.
- Top mutants 0, 6, 9 and 16 survive, as in release 1.0; each was followed to
  the ports (runs/top_closure.rst). Slice mutants 1 and 25, which set
  line_tags' dirty bits early, survive; the reason that no read of a dirty
  bit sees them is reasoned from the RTL and not proved.
- The new tests have limits of their own. The short-edge case holds fixed
  primitives, chosen because they lost pixels, and no random sweep of short
  edges runs; a lost pixel of exact coverage 4 or less can fall within the
  model's margin. The register-port bench forces the skew on the flops that
  the faults named and models no other reset path; with the held access out
  of reset its skew on those flops has nothing left to act on. The bench's
  crossing model keeps the held access through a port reset, as the RTL now
  does; no run cuts a write inside the two edges where that matters.
- Two gaps in the Specification found while checking the span roundings are
  left as they are. At an acute vertex a pixel with coverage above 0 can lie
  outside the rows floor(ymin) to floor(ymax), which the model also leaves
  out, so "exactly those with cov > 0" holds within the rows. The span bound
  at d = -1/2 and the RTL's own cov > 0 are not nested, since the RTL
  distance may be 1/128 pixel high, so a lane just outside the bound could
  have a coverage of 1 or 2, within the accuracy limit.
- The top's row fill rose from 82.78 to 83.19 percent and its cell area by
  7,316 um2, with the scan-enable tree and the mended logic, inside the
  limits but with less room for a later change.
- The flow's timer reads the routed wires 2 to 178 ps worse than sign-off's
  on the worst endpoints, and placement and clock-tree repair still time on
  unscaled estimates, so correlation within 20 ps is not reached
  (runs/parasitic_correlation.rst). In T23 the open timer of the hand-off
  check read the plain SDC views on the hand-off SPEF 0.006 to 0.222 ns worse
  than sign-off's own extraction in setup and hold.
- The sign-off command's rtl check compares 354 of the top's 33,216 points
  and 225 of the slice's 12,972 by 20,000 random cycles rather than by proof
  (T23).
- The rim distance is the specification's quadratic form, which departs
  from the true distance to the circle by up to 25 of 255 in coverage at
  radius 2 (about 2 at radius 100), as the model test's sweep shows.
- Two guard terms in the slice, the move term of the L1 advance and the
  input term of the flush start, cannot be reached from the ports, since the
  top sends nothing during a flush. A mutant in either would survive.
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
change may use. In T23 every plain SDC read back to its constraints with no
difference, and every SPEF view to the flow's corner parasitics within 0.845
ps but for the one endpoint at the top listed under Open (1.080 ps), which
failed the check and stopped `make handoff`. The rest of its recipe, run by
hand in the same checkout, built both levels' views, which passed the port
check (19 views of the slice and 20 of the top, 360 and 361 signal ports).
The list with sizes and the read-back reports are in runs/handoff_T23.txt.
The views themselves are build products and are not committed.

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
(`make gate-enable-test`), the register-port bench with a skewed reset tree
(`make register-port-test`), the hand-off check's planted-fault test (`make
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
register-port, spare-cell and power checks, in lanes with a log each under
build/signoff_logs, and last `make handoff` (1 h 37 min in T23). Other targets: `make slice-final`, `make top-final`, `make model`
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
