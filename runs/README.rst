====
Runs
====

Each run that decided something. Slack is at the slow corner with 5% OCV and
0.2 ns setup uncertainty, from the flow's own report unless marked sign-off.
Utilization is by the plan's definition (all standard cells but fill over the
core area less each SRAM and its halo) for the slice, and over the rows for
the top. The records give cause, fix and the report lines.

.. list-table::
   :header-rows: 1
   :widths: 6 12 20 11 9 9 12 8 13

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area
   * - S1
     - 0f700f9
     - slice, detailed placement
     - +0.378 (ideal clocks)
     - 0
     -
     - 56
     -
     - 21,477 cells synthesized, 55.6%
   * - S2 to S6
     - 0cc33c0
     - slice, clock tree to routing
     - see record
     -
     -
     - 59 to 670
     - 0
     - 57.5%
   * - S7
     - 0cc33c0
     - slice, GDS, whole sign-off
     - +0.469 (sign-off)
     - 0
     - +0.105
     - 58
     - 0
     - 452,190 um2, 57.5%
   * - S8
     - 02b8051, figures recorded at 556dc8e
     - slice refitted, GDS, whole sign-off: SIGNOFF PASS
     - +0.516 (sign-off)
     - 0
     - +0.099
     - 40
     - 0
     - 452,704 um2, 62.2%
   * - T1
     - 2bb0140
     - top, global placement stopped (222.6%)
     - -4.53 (synthesis estimate)
     - -9,101
     -
     -
     -
     - 195,662 cells
   * - T2
     - 2bb0140
     - top on a 10.64 mm2 scratch die, detailed placement, not kept
     - -2.43
     - -1,342
     -
     - 257
     -
     - 59.6%
   * - T3
     - 84a10fb
     - top, detailed placement on the 7 mm2 outline
     - +0.158 (ideal clocks)
     - 0
     -
     - 18,026 gcell edges
     -
     - 100,033 cells, 91.5%
   * - T4
     - d35c723
     - top, clock tree; global route failed on congestion
     - func +0.044, shift -6.03
     - shift -286.9
     - met, every mode and corner
     - 9,203 gcell edges
     -
     - 84,497 cells synthesized, 79.05%
   * - S9
     - c35322e, figures recorded at b5dda1a
     - slice with the LEF's via resistance in extraction, GDS, whole sign-off: SIGNOFF PASS
     - +0.473 (sign-off)
     - 0
     - +0.096
     - 26 (all within full capacity)
     - 0
     - 453,732 um2, 62.35%
   * - T5
     - de0124e on the RTL of 905e605
     - top, GDS; sign-off checks in part (setup failed)
     - +0.118 (flow), -0.544 (sign-off)
     - -1.015 (sign-off)
     - met
     - 1,442 (all within full capacity)
     - 0
     - 101,475 cells, 82.0%
   * - T6
     - 0482670
     - top, GDS, whole sign-off: SIGNOFF FAIL
     - +0.300 (flow)
     - see record
     - met
     - 51 (all within full capacity)
     - 0
     - 100,998 cells, 81.9%
   * - T8
     - cfa7880
     - make signoff from a clean checkout: slice SIGNOFF PASS again; top whole sign-off failed (electrical, sdc), stopped in DRC
     - met in every mode (sign-off)
     - 0
     - met
     - 51 (all within full capacity)
     - 0
     - 82,315 cells without buffers
   * - T9
     - 7ca71e2, sign-off at d679a9d
     - top, GDS, whole sign-off: 24 checks passed, 3 open; DRC, equiv, rtl and others unfinished
     - +0.023 (sign-off)
     - 0
     - +0.070
     - not recorded
     - 0
     - 102,256 cells, 82.0%
   * - T10
     - 48b1373, the top's sign-off repeated at 3f5fa8a
     - make signoff from a clean checkout to the end: slice SIGNOFF PASS; top SIGNOFF FAIL on rtl and equiv (a hold name, fixed at 3f5fa8a), then SIGNOFF OPEN in the repeated whole run (size, sdc, mutants); every own check passed
     - +0.023 (sign-off)
     - 0
     - +0.070
     - 42 gcell edges (all within full capacity)
     - 0
     - 102,256 cells, 82.0%
   * - T11
     - 0298546, on T10's layout
     - both levels' whole sign-off runs after the bench's new directed sequences: slice SIGNOFF PASS; top SIGNOFF OPEN (size, sdc, mutants), after a first top run started beside the slice's failed LVS for want of the slice's sign-off
     - +0.023 (sign-off)
     - 0
     - +0.070
     - as T10
     - 0
     - as T10
   * - T12
     - 6ac7dd5
     - both levels to GDS with the ECO stage and corner-scaled parasitics; top sign-off in part: slack, electrical, clocks, constrained, exceptions passed, sdc failed on the slice groups' scan inputs (fixed at 9ecba79)
     - +0.208 (sign-off), +0.117 (flow)
     - 0
     - +0.067
     - not recorded
     - 0
     - 101,379 cells, 82.1%
   * - T13
     - 9ecba79
     - make signoff from a clean checkout: slice SIGNOFF PASS; top SIGNOFF FAIL, 29 checks passed, goals failed (cached span 100.1 against 100)
     - +0.176 (sign-off), +0.104 (flow)
     - 0
     - +0.073
     - not recorded
     - 0
     - 100,371 cells, 82.0%
   * - T14
     - 5fca65d
     - make signoff from a clean checkout, stopped with its machine during the top's DRC check: slice SIGNOFF PASS; at the top every check that ended passed; no verdict
     - not used
     -
     -
     -
     -
     - as T15
   * - T15
     - 2957201
     - make signoff from a clean checkout: slice SIGNOFF PASS, top SIGNOFF PASS (30 checks), every own check passed
     - +0.230 (sign-off), +0.124 (flow)
     - 0
     - +0.085
     - not recorded
     - 0
     - 99,668 cells, 81.9%
   * - T16
     - 672c208
     - make signoff from a clean checkout, after the bench changes: slice SIGNOFF PASS (mutants 28 of 30), top SIGNOFF PASS (30 checks), every own check passed; layout identical to T15's; then the release bars on its build: SIGNOFF PASS at both levels
     - +0.230 (sign-off), +0.124 (flow)
     - 0
     - +0.085
     - not recorded
     - 0
     - 99,668 cells, 81.9%
   * - T17
     - e06cff0 (release 1.0)
     - make signoff from a clean checkout of the release commit, with the hand-off step: slice SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks), every own check passed, hand-off views of both levels passed their check; layout identical to T16's; then the release bars on its build: SIGNOFF PASS at both levels (30 and 31 checks)
     - +0.230 (sign-off), +0.124 (flow)
     - 0
     - +0.085
     - not recorded
     - 0
     - 99,668 cells, 81.9%
   * - T18
     - 3d920c6 to 7fa2951, on the RTL of 185d7ef
     - both levels with spare cells, GDS; slice SIGNOFF PASS (30 checks); top whole sign-off stopped during DRC to free memory for T19, with 23 checks passed and none failed; every own check that ran passed
     - slice +0.493 (sign-off), top +0.065 (flow)
     - 0
     - +0.061 (flow)
     - not recorded
     - 0
     - 100,424 cells, 82.14%; slice 63.12%
   * - T19
     - a57ea7e (release 1.1)
     - make signoff from a clean checkout of the release commit, with the spare cells and the new hand-off views: slice SIGNOFF PASS (29 checks), top SIGNOFF FAIL (29 checks passed, gatesim failed on the test-mode run of the final netlist, now in signoff/pending), every own check passed, hand-off views of both levels passed their checks; then the release bars: slice SIGNOFF PASS (30 checks), top SIGNOFF FAIL (30 checks passed, gatesim failed on the same item)
     - +0.121 (sign-off), +0.065 (flow)
     - 0
     - +0.083
     - not recorded
     - 0
     - 100,424 cells, 82.14%; slice 63.12%
   * - T20
     - f47f9ff (release 1.1)
     - make signoff from a clean checkout of the release commit, with the register port's output registers at the head of chain 0 and the top's spare flops on the unit gates: slice and top SIGNOFF PASS (29 and 30 checks), every own check passed, hand-off views of both levels passed their checks; then the release bars: slice and top SIGNOFF PASS (30 and 31 checks, the record check among them)
     - +0.126 (sign-off), +0.063 (flow)
     - 0
     - +0.084
     - not recorded
     - 0
     - 101,005 cells, 82.78%; slice 63.12%
   * - T21
     - 9c8c1a9
     - both levels to GDS with the four functional mends; the sign-off command's parasitics and slack checks at the top: setup missed in func and shift
     - -0.138 func, -0.143 shift (sign-off), -0.368 (flow)
     - not recorded
     - +0.074
     - 0
     - not recorded
     - not recorded; slice unchanged
   * - T22
     - 966aa70
     - both levels to GDS with the row walker's widening and the top's scan-enable tree; parasitics and slack checks at the top passed, and the spare-cell, scan shift, equivalence, four-state netlist and timing checks
     - +0.209 func, +0.751 shift (sign-off), +0.131 (flow)
     - 0
     - +0.073
     - 0
     - 0
     - 103,107 cells, 83.19%; slice 63.12%
   * - T23
     - 8b6082e (release 1.2)
     - make signoff from a clean checkout of the release commit: slice and top SIGNOFF PASS (29 and 30 checks), every own check passed but the hand-off SDC check, which failed at one top endpoint by 1.080 ps against 1 ps; hand-off views built by the rest of the recipe; then the release bars: slice and top SIGNOFF PASS (30 and 31 checks, the record check among them)
     - +0.209 func, +0.751 shift (sign-off), +0.131 (flow)
     - 0
     - +0.073
     - 0
     - 0
     - 103,107 cells, 83.19%; slice 63.12%

The RTL is frozen from commit b1abe70 on. Runs S9 and T5 onwards are on
the frozen RTL, except T5, which is on the RTL of 905e605, T12 and T13,
which are on the RTL of d38f161, T14 to T17, which are on the RTL of
b792ce6, T18 to T20, which are on the RTL of 185d7ef, whose only change
is the ID register's tie cells, T21, on the RTL of 9c8c1a9 with the four
functional mends, and T22 and T23, on the RTL of 80774b8, which adds the row
walker's widening.

Records: slice_first_layout.rst (S1 to S7), slice_refit.rst (S8, and S9 in
the runs table), top_first_synthesis.rst (T1, T2 and the geometry rework),
top_placement.rst (T3, T4), top_routed.rst (T5, T6, T8, T9, T10, T11),
top_closure.rst (T12 to T17), release_1_1.rst (T18 to T20), release_1_2.rst (T21 to T23) and parasitic_correlation.rst (the flow's slack
against sign-off's on the layouts of T10 and T12). runs/signoff.csv
holds the figures of the recorded sign-off runs, both levels' from T23, and
runs/signoff_T15.txt, runs/signoff_T16.txt, runs/signoff_T17.txt,
runs/signoff_T19.txt, runs/signoff_T20.txt and runs/signoff_T23.txt their
summary lines.
runs/handoff_T17.txt, runs/handoff_T19.txt, runs/handoff_T20.txt and
runs/handoff_T23.txt list the hand-off views that T17, T19, T20 and T23 built.

Release 1.0 is commit e06cff0, signed off by run T17 and its release bars.
Release 1.1 is commit f47f9ff, signed off by run T20 and its release bars
(runs/release_1_1.rst). Run T19, at a57ea7e, was its first release run and
was signed off at the slice and not at the top.

Release 1.2 is commit 8b6082e, run T23 (runs/release_1_2.rst), signed off by
the sign-off command at both levels, with the hand-off SDC check open at one
endpoint.
