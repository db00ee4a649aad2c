=============
Top closure
=============

Runs T10 and T11 left the top at SIGNOFF OPEN on three items: its size
against a limit that rested on the first estimate, the capture-mode budget
of ``scan_out``, and the mutant score (24 of 30). Setup at the slow corner
was +0.023 ns in sign-off. The runs below close them by class.

Size
====

The limits were locked again at RTL freeze. The top's cell limit is now
169,000, twice the corrected estimate of 84,500, and both outlines joined the
limits as goals (at most 7,000,000 um2 for the die and 1,134,636 um2 for the
slice). The size check passed at once on the synthesized top of T10 (82,315
cells outside the slices, buffers and ties aside), and the size row left
signoff/pending (commit f200397).

Setup into fill_evict's unit gate
=================================

Sign-off's worst setup path in func and capture at the slow corner (T11)::

  Startpoint: u_fill_evict.g_slice[0].u_port.entry_valid
  Endpoint:   u_clock_control.g_unit_gate[3].u_gate (enable)
  slack (MET) 0.023

The idle flag of fill_evict gathers every slice port's band stage. From
slice0's band the path crossed about 1.8 mm of the die through an or4 that
drove 150 fF, and it ended at a gate whose clock pin sits early in the tree.
The flow's own extraction read +0.255 ns there, 11% lighter wires than
sign-off's slow corner, so its uniform margin of 0.3 ns did not catch it.

Two changes followed. The idle term reaches the gate through a register on
the top clock, while the slices' requests still open the gate in their own
cycle (commit d38f161, review row C1). The routed stages now read the
extraction at sign-off's capacitance scale for each corner, an ECO stage on
the routed database repairs what remains, and the top's routed repair keeps
0.1 ns (commit f9f65b3, runs/parasitic_correlation.rst, review row C3).

scan_out in capture
===================

Each group's ``scan_out`` gate now opens on ``scan_en`` or the group's
scan-enable copy, so ``scan_out`` is constant in capture and functional mode
and capture mode needs no budget for it (commit 6ac7dd5, review row C2). Shift
mode bounds the new paths to one group period and slice0's first unload bit
to 32 ns. The early sign-off run on the placed top passed sdc in every mode,
and both capture-mode rows left signoff/pending.

Run T12, routed trial at 6ac7dd5
================================

Both levels were built from 6ac7dd5's flow to GDS. The slice's ECO stage found
nothing failing and left the database unchanged. The top's flow read:

.. list-table:: T12 top, the flow's slow corner on sign-off's scale
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Cells
     - Rows used
   * - Detailed placement (estimates)
     - +0.206
     -
     - 95,248
     - 78.9%
   * - Clock tree (estimates)
     - +0.170
     -
     - 97,459
     - 80.5%
   * - Global route, before and after repair
     - +0.076, +0.170
     - +0.032
     - 100,858
     - 81.9%
   * - Detailed route, extracted at sign-off's scale
     - +0.117
     - +0.057
     - 101,379
     - 82.1%
   * - ECO stage
     - nothing failing, unchanged
     -
     -
     -

Hold buffers came to 918 cells (0.57% of the standard-cell area). A part of
the sign-off command was then run on the layout: electrical, parasitics,
corners, slack, exceptions, clocks and constrained passed, and sdc failed.

.. list-table:: Sign-off setup and hold, before and after
   :header-rows: 1

   * - Mode, corner
     - T11 (T10 layout)
     - T12
   * - func and capture setup, slow
     - +0.023
     - +0.208
   * - shift setup, slow
     - +0.420
     - +0.271
   * - hold, fast (every mode)
     - +0.070
     - +0.067

The worst setup path in func and capture now runs from the core reset
synchronizer to the slice walkers' registers. The sdc failure read::

  fail input_delay/shift: scan_in[4], scan_in[5], scan_in[6]: [-1.545, 14.45] ns
    against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 16)

and the same for the other three slices' scan inputs. The shift constraints
had bounded the new enable paths into ``scan_out`` by set_max_delay, which
left their hold checks in place. Those hold paths run from ``clk`` (the
scan-enable copies and ``scan_en``) to the slice groups' ``scan_out`` bits,
so sign-off measured the slice groups' scan ports against ``clk``'s mean
arrival at the registers, about 1.5 ns after the slices' clock pins. No read
can see those paths, for the reason that bounds them, so their hold checks
are dropped (commit 9ecba79). A layout session on T12's database showed the
exceptions matching and no hold path left through the gates' enables.

Mutants
=======

The bench gained a test-mode session, reset outputs checked before the first
edge after each reset falls, and per-slice block sequences in the arcs run
(commit 9994545, review rows C4 and C5). Two runs of the top's bench and
mutant checks at that commit gave 26 of 30 and 20 of 20 in control logic,
with the same verdicts apart from one control mutant caught in one run and
stopped as hung in the other. The mutant row left signoff/pending.

.. list-table:: Top mutants, survivors
   :header-rows: 1

   * - Mutant
     - T10, T11
     - Commit 9994545
   * - 0, 6, 16
     - survived
     - survived (unreachable or the same outcome at the ports)
   * - 9
     - survived
     - survived: the field it leaves unreset travels only with its valid low
   * - 17
     - survived
     - caught by the test-mode session
   * - 27
     - survived
     - no longer drawn after d38f161
   * - 11
     - caught
     - caught by the per-slice block sequences (with d38f161 the old
       cycle bound no longer caught it)

Mutant 17 is caught only by the test-mode session, which stands in the
sign-off configuration as an extra bench. The sign-off command counts an
extra bench in its checks but not at a release, where the design's own bench
gives 25 of 30.

Run T13, make signoff at 9ecba79
================================

``make signoff`` ran from a clean checkout of 9ecba79: both levels to GDS
through the ECO stage, the sign-off command whole on each, and the own
checks. The slice's ECO stage and the top's found nothing failing (flow setup
+0.212 and +0.104 ns at slow) and left the databases unchanged. The top was
routed at 82.0% of its rows with 100,371 cells and 830 hold buffers (0.52% of
the standard-cell area), with no router violation.

The slice gives SIGNOFF PASS (29 checks passed). The top gives
SIGNOFF FAIL with 29 checks passed, DRC (done 144 minutes into the run)
and LVS among them, and one failed::

  FAIL  goals        1 of 2 items passed, 0 s
          fail bench_span_cycles: 100.1 (at most 100)

The figure now stands in signoff/pending, so the top is not signed off. The full-die IR check and the power checks' own test of the
run had not finished either; the other own checks passed.

.. list-table:: Top sign-off, T11 against T13
   :header-rows: 1

   * - Figure
     - T11 (T10 layout)
     - T13
   * - setup, func and capture, slow (ns)
     - +0.023
     - +0.176
   * - setup, shift, slow (ns)
     - +0.420
     - +0.410
   * - hold, fast (ns)
     - +0.070
     - +0.073
   * - mutants, all and control
     - 24 of 30, 19 of 20
     - 26 of 30, 20 of 20
   * - cached-span cycles (goal at most 100)
     - 100
     - 100.1
   * - open or failed items
     - size, sdc, mutants
     - goals (bench_span_cycles)

The worst setup path at slow runs from the core reset synchronizer to the
span distributor's slice walkers across the die, so the reset's recovery now
limits the margin. The own flat timing on the flow's corner-scaled wires
reads the top at +0.104 ns setup and +0.044 ns hold, and the slice at
+0.212 and +0.054 ns.

The cached-span figure rose from 100.0 to 100.1 cycles with the registered
gate enable. fill_evict's gate now stays open for one edge after the unit
falls idle, and the band's slot phase, a count of the unit's own clock
edges, advances on that edge, which moves the slices' slots against their
traffic. A copy whose phase held on such edges broke the band port's
own_slot_free assertion in the bench, since the ports act on the slot phase at
every edge, so it was not kept. The figure stays open with this cause.

Cached-span cycles after the registered gate enable
===================================================

Reason for the RTL change: sign-off's goals check failed in T13 on
``bench_span_cycles`` (100.1 against at most 100), and the bench's workload
run gave 100.0 cycles and 2,324 first-touch cycles before commit d38f161,
100.1 and 2,334.2 after it.

Since d38f161, fill_evict's clock gate takes the unit's idle term through a
register, so the unit's clock passes one more edge after the unit falls
idle. Three registers of the unit count or follow the unit's edges even when
it is idle: the band's slot phase, the ports' readies, which follow the
phase, and the turn in which a waiting fill request is checked again. Each
advanced once more on that edge, so after every idle stretch the slices'
slots stood one cycle later against their traffic than with the gate closed
on time. The one change tried in T13, the phase held on such edges, broke the
band port's ``own_slot_free`` assertion, since the readies still followed the
phase at every edge and so rose twice for one slot.

The fix holds all three on the edges that the earlier combinational enable
would have blocked: the unit idle, no slice request, and the read port open.
Then the readies keep following the phase, and nothing else in the unit
changes on such an edge but data registers that no valid qualifies. The hold
term is a data enable on twelve registers, the phase, the turn and the two
readies of each port, timed at their own clock pins rather than at the
gate's early one.

.. list-table:: Bench workload run, before and after
   :header-rows: 1

   * - Figure
     - before d38f161 (T11)
     - T13
     - with the hold
   * - cached-span cycles (goal at most 100)
     - 100
     - 100.1
     - 100.0
   * - first-touch span cycles
     - 2,324
     - 2,334.2
     - 2,324.0
   * - workload cycles
     - not recorded
     - 87,022
     - 86,911

The figures with the hold come from the sign-off command's bench check of
the top at the fix, which passed all 15 runs; the gate's assertion stayed
silent in all of them.

Run T14, make signoff at 5fca65d (stopped)
==========================================

``make signoff`` ran from a clean checkout of 5fca65d, the first commit with
the hold of fill_evict's slot phase, readies and check turn. Its machine
stopped while the top's sign-off run was in its DRC check and the power lane
in the top's workload simulation, so the run has no verdict and no figure of
it is used here. Up to the stop it gave the slice SIGNOFF PASS, and at the
top every check that had ended passed, the bench with 100 cycles per cached
span and the mutants with 26 of 30 among them. Its layout was the one that
T15 rebuilt: the top's final DEF of a routed trial at the same RTL was
identical to T14's.

Run T15, make signoff at 2957201
================================

``make signoff`` ran from a clean checkout of 2957201 (the RTL of b792ce6),
with every step passing::

  SIGNOFF PASS raster_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS scarab_rast: 30 passed; not applicable: frozen, rebuilt, faults, record
  every step passed; logs in build/signoff_logs

The top was routed at 81.89% of its rows with 99,668 cells, 848 hold buffers
(0.52% of the standard-cell area) and no router violation. Its ECO stage made
its first edits in a full run: the routed top had two slew misses, which it
mended by one resize and two buffers, and the hold repair that followed
added 30 hold buffers; the incremental route was clean, and the flow then read
setup +0.124 and hold +0.075 ns. The slice's ECO stage found nothing failing.

Sign-off's worst paths at the top (slow corner unless named)::

  setup/func/slow_1p08V_125C     0.2296 ns  u_fill_evict.u_evict_high.u_macro/A_DOUT[2] to u_fill_evict.dout_data[34]$_DFF_PN0_/D
  setup/shift/slow_1p08V_125C    0.78669 ns u_clock_control.scan_enable[4]$_DFFE_PN0P_/Q to u_prim_queue.word_data[16]$_DFF_PN0_/SCE
  setup/capture/slow_1p08V_125C  0.2296 ns  (the path of func)
  removal/func/slow_1p08V_125C   0.78136 ns u_clock_control.u_core_reset.synced$_DFF_PN0_/Q to u_span_distributor.g_slice[1].u_slice_walker.g_edge[2].value[22]$_DFFE_PN0P_/RESET_B
  hold/func/fast_1p32V_m40C      0.084868 ns u_fill_evict.write_data[0]$_DFF_PN0_/Q to u_fill_evict.u_evict_low.u_macro/B_DIN[0]

The margin in func and capture is now set by the read of an evict SRAM into
fill_evict's output register, and no longer by the core reset's recovery
across the die as in T13 (+0.176 ns); that recovery now reads +1.014 ns. The
layout differs from T13's by the RTL of b792ce6 and by the ECO stage's
edits, and which of them moved the recovery path was not traced. The hold
margin is the write data into the same SRAMs at the fast corner.

.. list-table:: Top sign-off, T13 against T15
   :header-rows: 1

   * - Figure
     - T13
     - T15
   * - setup, func and capture, slow (ns)
     - +0.176
     - +0.230
   * - setup, shift, slow (ns)
     - +0.410
     - +0.787
   * - hold, fast (ns)
     - +0.073
     - +0.085
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - cached-span cycles (goal at most 100)
     - 100.1
     - 100
   * - first-touch span cycles
     - 2,334.2
     - 2,324
   * - synthesized cells
     - 84,481
     - 84,517
   * - power at the workload (sign-off, mW)
     - 220.7
     - 220.5
   * - verdict
     - SIGNOFF FAIL (goals)
     - SIGNOFF PASS

The own checks of the run, all passed:

.. list-table:: Own checks in T15
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - scan shift simulation, captures of 1 to 3 edges
     - 3 chains, 50,457 bits and edges
     - 16 chains, 458,404 bits and edges
   * - flat timing, worst setup and hold over all modes and both corners (ns)
     - +0.212, +0.054
     - +0.124, +0.044
   * - skew within a group, worst (ns)
     - 0.102
     - 0.176 (top group, slow)
   * - closest stagger between groups (ns)
     -
     - 7.779 (slice3 against top, slow)
   * - hold buffers, share of the cell area
     - 0.43%
     - 0.52%
   * - idle power, share of the workload's
     - 0.0%
     - 7.9%
   * - shift workload's static drop, worst rail
     - 0.069%
     - 0.908%
   * - full-die drop with both grids, peak and shift workloads
     -
     - 0.609%, 0.892%

Equivalence, the four-state checks of the RTL and of the netlist, the
clock-slew check, the sequencer proof, the pipeline assertions and the power
checks' own test (11 passed) passed too. The whole run took 1 h 26 min.

The ECO stage ran the slice's stage again at every make call after the flow,
since its copy of the routed database kept that database's date, older than
the stage's input stamp; in T15 the checks lane and the power lane both did
so, and wrote the same content. The stage now dates its copies (dff04c6).

Bench after T15
===============

Two changes to the bench followed T15; neither touches the design.

The test-mode run (``+test=scan``), which checks at the ports which ``clk``
edges clock each group in shift and capture and the register port on
``clk``, had stood in the top's sign-off configuration as an extra bench,
which the sign-off command counts in its checks but not at a release. It is
now the twelfth run of the design's own bench (commit ae1ecca). Gate-level
simulation passed it on T15's synthesized and final netlists (24 of 24
items), and the top's mutant check then gave 26 of 30 and 20 of 20 by the
design's own bench, where it had given 25 of 30 (mutant 17 caught only by
the extra bench). These figures come from runs of the sign-off command's
design, bench, gatesim, coverage and mutant checks on T15's build.

The slice's mutants 1, 17 and 25 survived in every run so far. Mutant 17
holds bit 0 of ``invalidate_index`` at 0 in one of the 128 compares of
``line_tags``, the one for line 101, so that a flush never clears that
line's valid bit; the frame-base checks of the ordering run used other line
indexes. The ordering run now fills two whole rows of one frame, which use
each of the 128 line indexes of every slice once, changes the frame base and
blends half over the new frame's own words, and the generator checks that at
every index of every slice some pixel's word would differ if the old frame's
line had stayed valid (commit 672c208). With the mutant on, both ordering
runs fail on the words of line 101 (for example word 6c2995 of the new
frame, read with the old frame's line); without it they pass. These runs
used the mutant bench that T15's sign-off run had built, with the new case
file.

Mutants 1 and 25 change only when dirty bits are set: the first inverts the
whole set condition, the second the first-line term. The bits they set early
lie on invalid lines, which no read takes, since both reads of a dirty bit,
the victim's at a miss and the flush scan's, are gated with the line's valid
bit and a fill clears it; or on a valid line a few edges before or after the
design's own mark, by the group that the line was filled for. A dirty bit is
read only when a line move starts, and a miss starts only with the seven
stages behind L1 empty, so at least seven edges after the last mark, by which
time both mutants have set every such bit as the design does. They stay
survivors with this reason, which is reasoned from the RTL and not proved.

Run T16, make signoff at 672c208
================================

``make signoff`` ran again from a clean checkout of 672c208, with the bench
changes above and the ECO stage's dated copies, and every step passed::

  SIGNOFF PASS raster_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS scarab_rast: 30 passed; not applicable: frozen, rebuilt, faults, record
  every step passed; logs in build/signoff_logs

Both levels' final DEFs are byte for byte T15's, and the recorded figures in
runs/signoff.csv are the same. What changed is in the function checks: the
slice's mutants give 28 of 30 (mutant 17 caught by ``+test=ordering``), the
top's 26 of 30 and 20 of 20 with no extra bench, and the top's coverage by
the design's own bench is 100% of 1,712 lines and of 680 branches. Gate-level
simulation ran 24 items at the top (twelve runs on two netlists). Each
level's ECO stage ran once, in the flow lane. The own checks' figures that
were compared with T15's (flat timing, idle power, the three drop checks and
the scan shift simulations) were the same. The run took 1 h 37 min.

The stricter antenna check (``make antenna-strict``) ran on T15's GDS, whose
layout is T16's: PASS, 0 items in 31 categories, all Ant.b ratios at most
220, in 35 minutes at four threads.

The sign-off command's release bars were then run on T16's build at the same
commit (``signoff run --release``, each level into a folder of its own). Both
levels gave SIGNOFF PASS: the slice with 30 checks passed and the top with
31, the record check among them, which compared the 19 and 21 recorded
figures with runs/signoff.csv. Their summary lines follow T16's in
runs/signoff_T16.txt.

Hand-off views on T16's build
=============================

``make handoff`` (commit 83a4c96) ran on a copy of T16's build. It wrote the
top's abstract and its Liberty models at the slow and the fast corner, one
corner to a session, and gathered both levels' views. Its check passed at
both levels: 360 signal ports of the slice and 361 of the top agree in LEF,
both Liberty models and the netlist, the top's sixteen chains and the slice's
three are listed with their first and last flops, and the drop reports hold
the sign-off runs' ir items (top 0.742% VDD and 0.751% VSS) and the power
lane's lines. The copy also merged both GDS files again, since the
checkout's files were newer than the build's. No ``make signoff`` has run
with the hand-off step yet.

Run T17, make signoff at e06cff0: release 1.0
=============================================

``make signoff`` ran from a clean checkout of e06cff0, the release 1.0
commit, with the hand-off step at its end for the first time, and every step
passed in 1 h 23 min::

  SIGNOFF PASS raster_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS scarab_rast: 30 passed; not applicable: frozen, rebuilt, faults, record
  handoff: PASS raster_slice: 14 views in build/handoff/raster_slice; 360 signal ports agree in raster_slice.lef, raster_slice_slow.lib, raster_slice_fast.lib and raster_slice.v; supply pins VDD, VSS
  handoff: PASS scarab_rast: 15 views in build/handoff/scarab_rast; 361 signal ports agree in scarab_rast.lef, scarab_rast_slow.lib, scarab_rast_fast.lib and scarab_rast.v; supply pins VDD, VSS
  every step passed; logs in build/signoff_logs

Nothing that the layout is built from changed after T16; the commits between
them added the hand-off step and its views rule, and documents. Both levels'
final DEFs and routed netlists are byte for byte T16's, and the recorded
figures in runs/signoff.csv are the same (the file is unchanged). The GDS
files were merged again; with the dates of their library and structure
records set to zero they are byte for byte T16's, and they passed the
sign-off command's DRC and LVS checks in this run. Every check line of
the sign-off runs and every verdict and figure line of the own checks
(flat timing, group skew and stagger, clock slew, hold buffers, idle power,
the two shift-workload and the full-die drop checks, the scan shift
simulations, four-state, equivalence, the sequencer proof and the pipeline
assertions) match T16's, apart from run times and item order. The list of
views that the hand-off step wrote, with their sizes, is in
runs/handoff_T17.txt.

The sign-off command's release bars were then run on T17's build in the same
checkout (``signoff run --release``, each level into a folder of its own
outside the build): the slice's beside the top's sign-off run, on four jobs,
after the slice's recorded run had ended, and the top's after ``make
signoff`` had ended, on six. Their verdicts and summary lines follow T17's in
runs/signoff_T17.txt.
