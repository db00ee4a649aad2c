# Scarab-RAST

Scarab-RAST is the anti-aliased symbology rasterizer of a cockpit display
graphics generator. It takes wide lines, arcs and convex polygons as a 64-bit
primitive stream, sets each one up as up to four edge equations in pixel
distance, walks it as spans and blends every covered pixel into a frame-buffer
cache held in four hardened raster slices, which write dirty lines back to
display memory. It is built in IHP SG13G2 for a 155 MHz core clock with 20
two-port 256 x 32 SRAMs, and signed off at two levels: the raster slice, hardened
once and placed four times, and the top.

![Routed top](runs/top_routed.png)

The picture is the routed top (3,741.6 x 1,870.68 um) of runs T15 to T17, whose layouts are the same. The four
slices lie along the south edge, and the top's logic, SRAMs and band
registers above them. The routed slice of run S9 (909.6 x 1,247.4 um) is in
[runs/slice_routed.png](runs/slice_routed.png).

**Status: signed off at both levels. Release 1.0 is commit e06cff0 (tag
v1.0).** Run T17 is `make signoff` from a clean checkout of that commit. It
rebuilt both levels to GDS through the ECO stage, ran the sign-off command
whole on each, ran every own check, and built the hand-off views:

    SIGNOFF PASS raster_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scarab_rast: 30 passed; not applicable: frozen, rebuilt, faults, record
    handoff: PASS raster_slice: 14 views in build/handoff/raster_slice; 360 signal ports agree in raster_slice.lef, raster_slice_slow.lib, raster_slice_fast.lib and raster_slice.v; supply pins VDD, VSS
    handoff: PASS scarab_rast: 15 views in build/handoff/scarab_rast; 361 signal ports agree in scarab_rast.lef, scarab_rast_slow.lib, scarab_rast_fast.lib and scarab_rast.v; supply pins VDD, VSS
    every step passed; logs in build/signoff_logs

The own checks of the same run all passed: scan shift simulations of both
levels, equivalence, the four-state checks of RTL and netlist, flat timing,
group skew and stagger, clock slew, hold-buffer share, the sequencer proof,
the pipeline assertions, idle power, each level's shift-workload drop, the
full-die drop and the power checks' own test. The sign-off command's release
bars (`signoff run --release`), run on T17's build in the same checkout, gave
SIGNOFF PASS at both levels (30 and 31 checks, the record check among them).
T17's layout, netlists and recorded figures are those of T16 (commit 672c208)
and T15 (2957201), which gave the same verdicts; T17 adds the hand-off step.
The summary lines of both levels' runs are in
[runs/signoff_T17.txt](runs/signoff_T17.txt), the hand-off views' list in
[runs/handoff_T17.txt](runs/handoff_T17.txt), and the closure runs in
[runs/top_closure.rst](runs/top_closure.rst).

The RTL is frozen from commit b1abe70. It changed twice since, each time for
a reason from a report recorded in runs/top_closure.rst: at d38f161 for the
setup path into fill_evict's clock gate, and at b792ce6 for the cached-span
figure that the registered gate enable had raised to 100.1 cycles.

## Targets and results

Figures are from run T17 at commit e06cff0 (release 1.0), which are the same
as T16's, unless another run is named ([runs/README.rst](runs/README.rst)); sign-off figures are the sign-off
command's own, and "own check" marks the project's scripts.

| Target (specification) | Slice | Top |
|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty, every mode | +0.473 ns (sign-off) | func and capture +0.230, shift +0.787 ns (sign-off) |
| Hold at slow and fast, every mode | +0.103 ns (sign-off) | +0.085 ns (sign-off) |
| Flat timing across both levels, both corners, all modes | setup +0.212, hold +0.054 ns at worst (own check) | setup +0.124, hold +0.044 ns at worst (own check) |
| Skew within each shift group, at most 0.8 ns | 0.102 ns (own check) | at most 0.176 ns in any group (own check) |
| Shift edges of the groups at least 5 ns apart | | 7.779 ns closest (own check) |
| Hold buffers under 2% of cell area | 0.43% (own check) | 0.52% (own check) |
| Idle power at most 15% of full load | 0.0% (own check) | 7.9% (own check) |
| Slice utilization 62% (60 to 64%) | 62.37% (flow report) | |
| Channels between slices at most 25 um | | 20 um, no rows |
| Outline 2:1, under 7 mm2 (goals: die 7,000,000 um2, slice 1,134,636 um2) | 909.6 x 1,247.4 um, 1,134,636 um2 (sign-off goal met) | 3,741.6 x 1,870.68 um, 6.999 mm2 (sign-off goal met) |
| Synthesized cells (limits: slice 46,000, top 169,000) | 21,473 (sign-off) | 84,517 (sign-off) |
| Mutants: 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20 (sign-off) | 26 of 30, 20 of 20, all by the design's own bench (sign-off) |
| Coverage of lines and branches, at least 90% | 100%, 100% (sign-off) | 100% of 1,712 lines, 100% of 680 branches, by the design's own bench (sign-off) |
| Sustained workload, cycles per cached 1,200-pixel span, at most 100 | 100 (bench; no goal at the slice) | 100 (bench; sign-off goal met) |
| Static IR drop, shares 0.64% (slice) and 0.96% (top) | passed (sign-off); shift workload 0.069% (own check) | passed (sign-off); shift workload 0.908% (own check) |
| Full-die IR with both grids, at most 1.6% | | peak 0.609%, shift 0.892% (own check) |
| Router DRC, DRC deck, antennas, LVS | clean (sign-off) | clean (sign-off); stricter antenna check on T15's GDS, same layout: 0 items (own check) |
| Equivalence of the last netlist with the RTL | proved (sign-off; own job) | proved (sign-off; own job) |

The sustained workload run also gives 2,324 cycles per 1,200-pixel span on
rows that are not cached (first touch). The top's setup margin in func and
capture is set by the read of an evict SRAM into fill_evict's output register;
the core reset's recovery across the die, which set it in T13, now reads
+1.014 ns. The flow's own report read the routed top's worst setup slack at
+0.124 ns, 106 ps below sign-off's worst (runs/parasitic_correlation.rst).

## Closed and open

Closed:

- Both levels are signed off: SIGNOFF PASS at raster_slice and at
  scarab_rast from one `make signoff` on a clean checkout (T17 at e06cff0,
  release 1.0, and T16 at 672c208 and T15 at 2957201 before it), in func,
  shift and capture at the slow and fast corners, with every own check
  passing, and the release bars pass at both levels on T17's build, as they
  did on T16's. The slice alone passed in S9, T8, T10, T11 and
  T13 too.
- The top's size: the limit follows the corrected estimate of 84,500 cells
  (169,000), and the size check passes. The corrected sizes are about 21,500
  cells for the slice, 84,500 for the top and 170,000 for the block, against
  the first estimate of 118,000 (Specification, section After the geometry
  rework).
- `scan_out` in capture mode: each group's gate opens on `scan_en` or the
  group's scan-enable copy, so `scan_out` is constant in capture and
  functional mode, and the sdc check passes in every mode (review row C2).
- Mutants at the top: 26 of 30 and 20 of 20 in control logic, in T13's,
  T15's, T16's and T17's sign-off runs. Since ae1ecca the test-mode run, which
  catches mutant 17, is a run of the design's own bench rather than an extra
  bench, so the figure holds at a release too. The slice gives 28 of 30 in
  T16 and T17: the ordering run's check of every line index after a frame-base
  change catches its mutant 17.
- The top's setup margin: +0.230 ns at slow in func and capture and +0.787 ns
  in shift in sign-off (T15 to T17), after the registered enable of fill_evict's gate
  (review row C1), the flow's parasitics at sign-off's corner scale and the
  routed repair margin of 0.1 ns (review row C3). The ECO stage runs at both
  levels; in T15 to T17 it mended the routed top's two slew misses and added 30 hold
  buffers, with a clean incremental route.
- The sustained workload: 100.0 cycles per cached span again after the hold
  of fill_evict's slot phase, readies and check turn (RTL commit b792ce6,
  review row C6), and the goals check passes.
- The four cases of the plan's second review (rows S1 to S4 of
  doc/design_review.rst), each shown to hold on the design by a directed
  check that was seen to fail on a planted bad input.
- CI (`make ci` through `.ci/run`) passed at a41f4b8, whose build files are
  those of 672c208, again at f2ef8cf with the hand-off check's test, and at
  0189089, whose build files are those of release 1.0, each in about 20
  minutes, from a clean checkout with an empty HOME.
- The hand-off views of both levels, built by T17's `make signoff` from a
  clean checkout of the release commit, and the integration notes that
  describe them (doc/integration.rst).

Open:

- The flow's timer reads the routed wires 2 to 178 ps worse than sign-off's
  on the worst endpoints (in T16 and T17 the flow's worst setup slack at the top was
  106 ps below sign-off's), and
  placement and clock-tree repair still time on unscaled estimates, so
  correlation within 20 ps is not reached
  (runs/parasitic_correlation.rst).
- The sign-off command's rtl check compares 305 of the top's 33,702 points by
  20,000 random cycles rather than by proof (T16 and T17).
- The rim distance is the specification's quadratic form, which departs
  from the true distance to the circle by up to 25 of 255 in coverage at
  radius 2 (about 2 at radius 100), as the model test's sweep shows.
- Two guard terms in the slice, the move term of the L1 advance and the
  input term of the flush start, cannot be reached from the ports, since the
  top sends nothing during a flush. A mutant in either would survive.
- Top mutants 0, 6, 9 and 16 survive; each was followed to the ports
  (runs/top_closure.rst). Mutant 11's new test fails on a bad input in slice
  1 only, where the mutant lives. Slice mutants 1 and 25, which set
  line_tags' dirty bits early, survive; the reason that no read of a dirty
  bit sees them is reasoned from the RTL and not proved
  (runs/top_closure.rst, section Bench after T15).
- The review findings and their covering runs are in doc/design_review.rst.

## Hand-off views

`make handoff`, the last step of `make signoff`, writes each level's views for
chip integration into build/handoff/raster_slice and build/handoff/scarab_rast:
GDS (the top merged with the slices and its SRAMs), abstract LEF, Liberty at
the slow and the fast corner, the routed netlist, SPEF at both corners, the SDC
of func, shift and capture, the scan chain table, the top's stagger table and
group skew report, and the drop reports. It fails on a missing or empty view
and where a level's LEF, Liberty and netlist list different ports
(`make handoff-test` shows it failing on bad inputs). doc/integration.rst
describes each view, the pin map, the supply taps, the clocks and budgets,
the reset lengths and the test controller's sequence. In T17, from a clean
checkout of release 1.0, both levels' views passed that check (360 and 361
signal ports); their list with sizes is in runs/handoff_T17.txt. The views
themselves are build products and are not committed.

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
of each routed level, the slice's scan shift simulation, and the equivalence
of each level's last netlist with its RTL. `make signoff` rebuilds both levels
from a clean checkout to GDS, runs the sign-off command whole on each with
`--record`, and the scan shift simulations, equivalence, four-state, timing
and power checks, in lanes with a log each under build/signoff_logs, and last
`make handoff` (1 h 23 min in T17). Other targets: `make slice-final`, `make top-final`, `make model`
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
