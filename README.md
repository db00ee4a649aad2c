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

The picture is the routed top (3,741.6 x 1,870.68 um) of run T13. The four
slices lie along the south edge, and the top's logic, SRAMs and band
registers above them. The routed slice of run S9 (909.6 x 1,247.4 um) is in
[runs/slice_routed.png](runs/slice_routed.png).

**Status: not signed off.** Run T13 is `make signoff` from a clean checkout
of commit 9ecba79. It rebuilt both levels to GDS, through the new ECO stage,
and ran the sign-off command whole on each. The raster slice gives SIGNOFF
PASS. The top gives SIGNOFF FAIL with 29 checks passed, DRC, LVS, slack, sdc, electrical, IR, gatesim, equiv, rtl and mutants among them, and one failed: its goal on the sustained workload, since the bench's cached-span figure reads 100.1 cycles against the goal of 100 after the registered gate enable. That item now stands in signoff/pending (runs/top_closure.rst). The own checks of the same run passed where they finished: scan shift simulations of both levels, equivalence, the four-state checks, flat timing, group skew and stagger, clock slew, hold-buffer share, the sequencer proof, the pipeline assertions, idle power and each level's shift-workload drop; the full-die IR check and the power checks' own test were still running. The summary
lines of both levels' runs are in [runs/signoff_T13.txt](runs/signoff_T13.txt),
and the closure runs in [runs/top_closure.rst](runs/top_closure.rst).

The RTL is frozen from commit b1abe70. It changed once since, at d38f161,
for the setup path into fill_evict's clock gate (runs/top_closure.rst).

## Targets and results

Figures are from run T13 at commit 9ecba79 unless another run is named
([runs/README.rst](runs/README.rst)); sign-off figures are the sign-off
command's own, and "own check" marks the project's scripts.

| Target (specification) | Slice | Top |
|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty, every mode | +0.473 ns (sign-off) | func and capture +0.176, shift +0.410 ns (sign-off) |
| Hold at slow and fast, every mode | +0.103 ns (sign-off) | +0.073 ns (sign-off) |
| Flat timing across both levels, both corners, all modes | setup +0.212, hold +0.054 ns at worst (own check) | setup +0.104, hold +0.044 ns at worst (own check) |
| Skew within each shift group, at most 0.8 ns | 0.102 ns (own check) | at most 0.166 ns in any group (own check) |
| Shift edges of the groups at least 5 ns apart | | 7.768 ns closest (own check) |
| Hold buffers under 2% of cell area | 0.43% (own check) | 0.52% (own check) |
| Idle power at most 15% of full load | 0.0% (own check) | 8.3% (own check) |
| Slice utilization 62% (60 to 64%) | 62.37% | |
| Channels between slices at most 25 um | | 20 um, no rows |
| Outline 2:1, under 7 mm2 (goals: die 7,000,000 um2, slice 1,134,636 um2) | 909.6 x 1,247.4 um, 1,134,636 um2 (sign-off goal met) | 3,741.6 x 1,870.68 um, 6.999 mm2 (sign-off goal met) |
| Synthesized cells (limits: slice 46,000, top 169,000) | 21,473 (sign-off) | within 169,000 (size check passed; 84,489 synthesized in T12) (sign-off) |
| Mutants: 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 (sign-off) | 26 of 30, 20 of 20 (sign-off; 25 of 30 by the design's own bench) |
| Coverage of lines and branches, at least 90% | 100%, 100% (sign-off) | 99.9%, 99.4% by the design's own bench, and met with the test-mode session (sign-off) |
| Sustained workload, cycles per cached 1,200-pixel span, at most 100 | 100.1 (bench; no goal at the slice) | 100.1 (bench; open against the goal of 100) |
| Static IR drop, shares 0.64% (slice) and 0.96% (top) | passed (sign-off); shift workload 0.069% (own check) | passed (sign-off); shift workload 0.858% (own check) |
| Full-die IR with both grids, at most 1.6% | | peak 0.610%, shift 0.761% (own check, T10; not finished in T13) |
| Router DRC, DRC deck, antennas, LVS | clean (sign-off) | clean (sign-off) |
| Equivalence of the last netlist with the RTL | proved (sign-off; own job) | proved (sign-off; own job) |

The sustained workload run also gives 2,334 cycles per 1,200-pixel span on
rows that are not cached (first touch). The top's setup margin is limited by
the core reset's recovery at the span distributor's slice walkers, across the
die from the reset synchronizer. The flow reads the routed top 72 ps worse
than sign-off there (+0.104 ns), since its timer reads the same wires more
slowly (runs/parasitic_correlation.rst).

## Closed and open

Closed:

- The raster slice, by whole sign-off runs with SIGNOFF PASS (S9, T8, T10,
  T11, and T13 from a clean checkout in `make signoff`).
- The top's size: the limit follows the corrected estimate of 84,500 cells
  (169,000), and the size check passes. The corrected sizes are about 21,500
  cells for the slice, 84,500 for the top and 170,000 for the block, against
  the first estimate of 118,000 (Specification, section After the geometry
  rework).
- `scan_out` in capture mode: each group's gate opens on `scan_en` or the
  group's scan-enable copy, so `scan_out` is constant in capture and
  functional mode, and the sdc check passes in every mode (review row C2).
- Mutants at the top: 26 of 30 and 20 of 20 in control logic in two runs
  at 9994545 and in T13's sign-off run. Mutant 17 is caught by the test-mode session, an
  extra bench that the sign-off command counts in its checks but not at a
  release, where the design's own bench gives 25 of 30.
- The top's setup margin: +0.176 ns at slow in func and capture and +0.410 ns
  in shift in sign-off, after the registered enable of fill_evict's gate
  (review row C1), the flow's parasitics at sign-off's corner scale and the
  routed repair margin of 0.1 ns (review row C3). The ECO stage runs at both
  levels and found nothing failing in T12 and T13.
- The four cases of the plan's second review (rows S1 to S4 of
  doc/design_review.rst), each shown to hold on the design by a directed
  check that was seen to fail on a planted bad input.
- CI (`make ci`) passed at 9ecba79 in about 58 minutes beside T13, from a
  clean checkout with an empty HOME. With the no-layout checks beside the flow (d421f6a), CI passed in about 34 minutes under the same load.

Open:

- The top is not signed off (SIGNOFF FAIL in T13 on goals alone). Its goal on the sustained workload fails at 100.1 cycles per cached span against 100. fill_evict's gate now stays open one edge after the unit falls idle, and the band's slot phase advances on that edge. A copy that held the phase there broke the band port's own_slot_free assertion, so it was not kept.
- T13's full-die IR check and the power checks' own test had not finished when the work landed; their last results are T10's.
- The flow's timer reads the routed wires 2 to 178 ps worse than sign-off's
  on the worst endpoints, and placement and clock-tree repair still time on
  unscaled estimates, so correlation within 20 ps is not reached
  (runs/parasitic_correlation.rst). The ECO stage has made no edit in a full
  run; its edits were tried on T10's layout only.
- The sign-off command's rtl check compares 381 of the top's 33,213 points by
  20,000 random cycles rather than by proof.
- The rim distance is the specification's quadratic form, which departs
  from the true distance to the circle by up to 25 of 255 in coverage at
  radius 2 (about 2 at radius 100), as the model test's sweep shows.
- Two guard terms in the slice, the move term of the L1 advance and the
  input term of the flush start, cannot be reached from the ports, since the
  top sends nothing during a flush. A mutant in either would survive.
- Top mutants 0, 6, 9 and 16 survive; each was followed to the ports
  (runs/top_closure.rst). Mutant 11's new test fails on a bad input in slice
  1 only, where the mutant lives.
- The review findings and their covering runs are in doc/design_review.rst.

## Using it

The repository needs the installed tools named in tools/README.rst, the IHP
SG13G2 kit at `$PDK_ROOT`, and the sign-off command `signoff`, which judges
every level. `.ci/run` calls the test command:

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the model's test, the shift sequencer's proof, the
four-state reset check, the pipeline assertions (`make pipeline-asserts`,
which binds the line-move rules into every slice for the bench's ordering
and stress runs) with their planted-fault test, the planted-fault tests of the own checks, the flow at
full size through detailed routing and the ECO stage at both levels, the early sign-off run and
the floorplan and scan check on each placed level, the router and slack check
of each routed level, the slice's scan shift simulation, and the equivalence
of each level's last netlist with its RTL. `make signoff` rebuilds both levels
from a clean checkout to GDS, runs the sign-off command whole on each with
`--record`, and the scan shift simulations, equivalence, four-state, timing
and power checks, in lanes with a log each under build/signoff_logs (about
three hours). Other targets: `make slice-final`, `make top-final`, `make model`
(protocol models, outside CI), `make equiv`, `make scan-shift`,
`make timing-checks`, `make power-checks`, and `make antenna-strict` (the
stricter antenna check on the top's GDS, over an hour, outside CI and
`make signoff`) with its test `make antenna-strict-test`.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking.
- doc/interface.rst: ports and registers.
- doc/integration.rst: notes for chip integration.
- doc/design_review.rst: review findings and their covering runs.
- runs/: the runs table and records.
- tools/README.rst: the tools, their versions and which runs each step.
