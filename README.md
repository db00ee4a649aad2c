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

The picture is the routed top (3,741.6 x 1,870.68 um) of run T9, whose
layout run T10 rebuilt unchanged from a clean checkout. The four slices lie
along the south edge, and the top's logic, SRAMs and band registers above
them. The routed slice (909.6 x 1,247.4 um, run S9, whose sign-off figures
T10 repeated) is in [runs/slice_routed.png](runs/slice_routed.png).

**Status: not signed off.** The raster slice is signed off: its whole run of
the sign-off command gives SIGNOFF PASS (runs S9, T8 and T10). The top is
routed to GDS with no router violation. `make signoff` ran to the end from a
clean checkout in run T10, and every own check passed. The top's whole
sign-off run in T10 passed 25 checks, among them DRC, LVS, slack, electrical,
IR and gatesim, left open the three items that `signoff/pending` lists (the
top's size, the mutant score and the capture-mode budget of `scan_out`), and
failed rtl and equiv, which stopped on a scan-enable hold that named a flop
master the top does not use. With the name fixed (3f5fa8a), rtl and equiv
passed alone on the same layout. The top's whole run repeated at 3f5fa8a
gave SIGNOFF OPEN: 27 checks passed, DRC (done 130 minutes into the run) and LVS among them,
and only the three pending items stay open. Only SIGNOFF PASS is signed off,
so the top is not. Run T11 repeated both levels' whole runs on the same
layout at 0298546, after the bench gained the directed sequences of the
second review's cases, with the same verdicts and figures (slice SIGNOFF
PASS, top SIGNOFF OPEN on the same three items). The summary lines of both
levels' runs are in [runs/signoff_T10.txt](runs/signoff_T10.txt) and
[runs/signoff_T11.txt](runs/signoff_T11.txt).

The RTL is frozen from commit b1abe70. Later RTL changes need a reason from a
report, a review or a failing test, recorded in runs/.

## Targets and results

Figures are from the runs named, at the commits given in
[runs/README.rst](runs/README.rst); sign-off figures are the sign-off
command's own, and "own check" marks the project's scripts.

| Target (specification) | Slice | Top |
|---|---|---|
| Setup at slow, 5% OCV, 0.2 ns uncertainty, every mode | +0.473 ns (T10 sign-off, as S9) | func and capture +0.023, shift +0.420 ns (T10 sign-off) |
| Hold at slow and fast, every mode | +0.096 ns (T10 sign-off, as S9) | +0.070 ns (T10 sign-off) |
| Flat timing across both levels, both corners, all modes | setup +0.387, hold +0.056 ns at worst (own check, T10) | setup +0.255, hold +0.059 ns at worst (own check, T10) |
| Skew within each shift group, at most 0.8 ns | 0.094 ns (own check, T10) | at most 0.162 ns in any group (own check, T10) |
| Shift edges of the groups at least 5 ns apart | | 7.846 ns closest (own check, T10) |
| Hold buffers under 2% of cell area | 0.40% (own check, T10) | 0.56% (own check, T10) |
| Idle power at most 15% of full load | 0.0% (own check, T10) | 7.7% (own check, T10) |
| Slice utilization 62% (60 to 64%) | 62.35% (S9, T10) | |
| Channels between slices at most 25 um | | 20 um, no rows (T10) |
| Outline 2:1, under 7 mm2 | 909.6 x 1,247.4 um (S9) | 3,741.6 x 1,870.68 um, 6.999 mm2 (T10) |
| Synthesized cells (limits: slice 46,000, top 52,000) | 20,689 without buffers (T10) | 82,315 without buffers (T10), open |
| Mutants: 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 (T10) | 24 of 30 (open), 20 of 20 (T10) |
| Coverage of lines and branches, at least 90% | 100%, 100% (T10) | 100%, 100% (T10) |
| Sustained workload, cycles per cached 1,200-pixel span, at most 100 | 100 (T10 bench) | 100 (T10 bench) |
| Static IR drop, shares 0.64% (slice) and 0.96% (top) | passed (T10 sign-off); shift workload 0.069% (own check, T10) | passed (T10 sign-off); shift workload 0.858% (own check, T10) |
| Full-die IR with both grids, at most 1.6% | | peak 0.610%, shift 0.761% (own check, T10) |
| Router DRC, DRC deck, antennas, LVS | clean (T10 sign-off) | clean (T10 sign-off); no item from the stricter antenna check (T10) |
| Equivalence of the last netlist with the RTL | proved (T10 sign-off; own job) | proved (T10 sign-off; own job) |

The sustained workload run also gives 2,324 cycles per 1,200-pixel span on
rows that are not cached (first touch). This README's figures come from run
T10: `make signoff` from a clean checkout of commit 48b1373, with the top's
whole sign-off run repeated at 3f5fa8a on the same layout
([runs/top_routed.rst](runs/top_routed.rst)). Run T11, both levels' whole
sign-off runs at 0298546 on that layout, recorded the same figures; its
mutant counts are 27 of 30 and 20 of 20 for the slice, and 24 of 30 and 19
of 20 for the top.

## Closed and open

Closed:

- The raster slice, by whole sign-off runs with SIGNOFF PASS (S9, T8, and
  T10 from a clean checkout in `make signoff`).
- The top's layout: routed at 82.0% of its rows with no router violation,
  GDS merged with the slices', DRC deck, antenna and LVS checks of the sign-off
  command clean (T10).
- `make signoff` ran to the end from a clean checkout (T10). The own checks on
  its routed databases passed: flat timing across both levels at both corners
  in all three modes, shift-group skew and stagger, clock-tree slew,
  hold-buffer share, scan shift simulation of the top through all 16 chains
  with captures of 1, 2, 3 and 1 edges, equivalence of both levels, the
  four-state checks, idle power, and each level's static drop in the shift
  workload.
- The bench's eleven runs at both levels, coverage of 100% of lines and
  branches, the shift sequencer's proof and the protocol models.
- The four cases of the plan's second review (rows S1 to S4 of
  doc/design_review.rst), each shown to hold on the design by a directed
  check: the proof's common capture rule for the shift groups, the frame-base
  and flush sequences of the ordering run, the rim coverage of the shapes run
  and the model test against the distance to the circle, and the pipeline
  assertions for line moves against L1 (`make pipeline-asserts`). Each was
  seen to fail on a planted bad input. The sign-off runs of T11 include the
  new bench sequences.
- CI (`make ci`), which passed at 3b0dbb3 in about 48 minutes, beside the
  T11 sign-off runs, from a clean checkout with an empty HOME.

Open:

- The top's verdict is SIGNOFF OPEN (T10), not PASS, on the three items below.
- The top's size: 82,315 cells without buffers against the specification's
  52,000, after three rounds of rework of the geometry units
  (runs/top_first_synthesis.rst).
- Mutants at the top: 24 of 30 caught against 26. Each survivor was followed
  to the ports; the reasons are in `signoff/pending`.
- `scan_out` in capture mode: the chain tails reach `scan_out` because
  `test_mode` gates it, and the specification's limits give the scan ports a
  budget in shift mode only.
- The top's setup margin at the slow corner is 23 ps in sign-off (the path
  into fill_evict's clock gate across the die), against +0.255 ns in the own
  flat timing, which uses the flow's extraction.
- The sign-off command's rtl check compares 381 of the top's 33,213 points by
  20,000 random cycles rather than by proof.
- The rim distance is the specification's quadratic form, which departs
  from the true distance to the circle by up to 25 of 255 in coverage at
  radius 2 (about 2 at radius 100), as the model test's sweep shows.
- Two guard terms in the slice, the move term of the L1 advance and the
  input term of the flush start, cannot be reached from the ports, since the
  top sends nothing during a flush. A mutant in either would survive.
- The second review's items are in doc/design_review.rst.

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
full size through detailed routing at both levels, the early sign-off run and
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
