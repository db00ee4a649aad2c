===========
Release 1.2
===========

Release 1.2 mends four functional faults of release 1.1 in the top's RTL:
short straight edges lost pixels at the ends of row spans, a flush command
with enable 0 inside a primitive held the register port for good, a
register-port reset could tear the write that the core was reading, and a core
reset at the acknowledge edge could acknowledge an access and then perform it
again. The slice's RTL is unchanged. Run T21 laid out the mended RTL and missed
setup in two modes, T22 added a buffer tree for the top's scan enable and met
timing with margin, and T23 is the release.

The faults
==========

The \|u\| bound of edge_setup, max + 7/16 min in sixteenths of a pixel, took
the second term as ``(7 min) >> 4``. For a direction of a few sixteenths the
truncation put the bound below \|u\|, and the row crossing at d = -1/2 moved
inward, by 0.15 pixel for u = (1, 1)/16. The triangle (414.125, 401.1875),
(414.4375, 400.9375), (414.5, 401.0) lost pixel (414, 400), whose exact
coverage is 37. The term now rounds up. A review of every other rounding in the
span bounds, seeds and crossings, by a bit-level model of the RTL's crossing
arithmetic checked against a simulation of edge_setup (1,002 edges, exact
match), found three more that err inward: the right-hand first-row crossing,
the per-row step and the reciprocal of \|uy\|. Together they put a crossing at
most 0.0013 pixel inside d = -1/2, under the 1/512 pixel by which a pixel of
exact coverage above 0 lies inside it, and no sampled primitive lost a pixel to
them. The row walker now widens each crossing by 1/512 pixel, so that every
bound errs outward as the Specification says. With the old bound, 568 pixels
of 150 random lines of 1/16 to 1/2 pixel were lost, 559 of them with exact
coverage of 3 or more; with both changes none of 2,000 random primitives and
294 short lines lost one.

prim_queue raised ``prim_ready`` from CONTROL.enable and room alone, while a
flush marked inside a primitive waited for that primitive's remaining beats.
A flush command with enable 0 written after a header therefore never reached
its flush point, and the register port stalled every later write that starts
a flush. The queue now takes the second and third beats of a primitive
whatever CONTROL.enable holds, and a disable stops acceptance at the next
header.

register_port cleared the held access on ``reg_rst_n`` while the core, whose
synchronized request outlasts the pending flag by two ``clk`` edges, could
still read it. A bench of register_port alone, with the held address and data
clearing 0.3 ns before the held direction, saw CONTROL.enable go from 1 to 0.
The held access now has no reset.

A core reset that reaches ``core_running`` at the ``reg_clk`` edge where
``done_seen`` is 3 could leave ``reg_ack`` at 1 and the pending flag at 1. The
access was then acknowledged and performed again after the reset, and
``reg_ack`` rose a second time with ``reg_req`` low. ``reg_ack`` now decides:
the pending flag is also cleared on the edge after ``reg_ack`` rises, 20 ns
later, long before a core reset of its minimum 100 ns ends.

Each fault has a test that failed on release 1.1's RTL and passes on the
mended RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Release 1.1 RTL (0d580c9)
     - Mended RTL
   * - ``+test=shapes``, the triangle and 15 primitives with edges of 1/16 to
       1 pixel
     - 71 errors, 70 words lost, among them word 0x0640CF with pixel (414,
       400)
     - passed
   * - ``+test=registers``, a flush with enable 0 inside a primitive, then a
       write of FRAME_BASE, twice
     - no acknowledge of the FRAME_BASE write, the bench's watchdog ends the
       run
     - passed
   * - ``make register-port-test``, 40 cases of a port reset cutting a
       held write and a core reset on the acknowledge edge, with unequal
       reset arrival
     - 13 errors, among them ``enable 1 to 0``, FRAME_BASE written as 0 and
       ``reg_ack rose with reg_req low``
     - 40 cases, 468 checks, passed

T21: the mended RTL laid out
============================

T21 ran the flow on both levels at commit 9c8c1a9, which holds the four mends
but not yet the row walker's widening. The slice was unchanged. At the top the
flow's ECO stage read::

  eco before: setup -0.387 ns, hold 0.074 ns, slew violations 0, capacitance violations 0
  eco after: setup -0.368 ns, hold 0.074 ns, slew violations 0, capacitance violations 0

and the sign-off command's parasitics and slack checks on T21's layout
failed in two modes::

  fail setup/func/slow_1p08V_125C: -0.13838 ns (at least 0), u_slice0/flush_done to u_clock_control.g_slice_gate[0].u_gate.u_gate/GATE; 1 of 22111 endpoints miss, by 0.1384 ns in all
  fail setup/shift/slow_1p08V_125C: -0.14319 ns (at least 0), u_clock_control.scan_enable[4]$_DFFE_PN0P_/Q to u_span_distributor.g_slice[0].u_slice_walker.g_edge[2].value[38]$_DFFE_PN0P_/SCE; 3 of 32647 endpoints miss, by 0.418 ns in all

The shift path ran from the top's scan-enable copy through 36 buffers, 31 of
them sg13g2_buf_1, which took 7.2 ns of the 8 ns cycle. The buffers came from
timing-driven global placement, which buffers the enable while the functional
mode holds it constant by case analysis, and so strings them along the net:
the copy's 10,505 loads sat up to 36 buffers deep. The functional miss ran
from slice 0's ``flush_done`` through two 0.43 to 0.47 pF nets to the slice's
clock gate. The flow's repair works from the worst endpoint, here the shift
path that it could not mend, which is the likely reason that it left the
functional one. In T22 that path met without repair.

The detail-placement stage now takes the enable's buffers out and builds a
tree by place (flow/scan_enable_tree.tcl): the loads are split at the median
of the wider side of their box until at most eight remain in a group, a buffer
goes at the centre of each group, and the same is done with the buffers until
the copy drives at most eight. At the top that gives four levels, and repair
sizes them in the shift mode. The slice's enable, a port with 1.656 ns of
shift slack in T20, keeps its buffers.

T22: the scan-enable tree
=========================

T22 ran the flow on both levels at commit 966aa70, with the row walker's
widening and the scan-enable tree. The detail-placement log gives::

  scan enable u_clock_control.scan_enable\[4\] (top): 1825 buffers taken out, 10505 loads in a tree of 4 levels

and the ECO stage found nothing to mend::

  eco before: setup 0.131 ns, hold 0.062 ns, slew violations 0, capacitance violations 0

The sign-off command's parasitics and slack checks on T22's layout passed, 66
of 66 items. The project's spare-cell check, the top's scan shift simulation,
equivalence, the four-state check of the netlist and the timing checks also
passed on T22's build.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, slow corner unless marked
     - T20 (release 1.1)
     - T21
     - T22
   * - Flow's ECO stage, setup
     - +0.063 ns
     - -0.368 ns
     - +0.131 ns
   * - Sign-off setup, func and capture
     - +0.126, +0.185 ns
     - -0.138 ns (func)
     - +0.209, +0.209 ns
   * - Sign-off setup, shift
     - +0.298 ns
     - -0.143 ns
     - +0.751 ns
   * - Sign-off hold, fast corner
     - +0.084 ns
     - +0.074 ns
     - +0.073 ns
   * - Row fill after the finish stage
     - 82.78%
     - not recorded
     - 83.19%
   * - Hold buffers (own check)
     - 0.60%
     - not recorded
     - 0.57%

T23: release 1.2
================

T23 is ``make signoff`` from a clean checkout of 8b6082e, which adds the
register-port bench and the other tests of the mends to T22's commit. It
took 1 h 37 min. Both levels' layouts are those of T22: the flow repeats at
its fixed thread count, and the ECO stage again read +0.131 ns at the top and
+0.271 ns at the slice with nothing to repair. The sign-off command passed
whole at both levels::

  SIGNOFF PASS raster_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS scarab_rast: 30 passed; not applicable: frozen, rebuilt, faults, record

The scan shift simulations of both levels, equivalence, the four-state
checks of RTL and netlist, flat timing, group skew and stagger, clock slew,
hold-buffer share, the sequencer proof, the pipeline assertions, the
register-port bench, the spare-cell check, idle power, each level's
shift-workload drop and the full-die drop passed. The last step, ``make
handoff``, failed in its first part, the hand-off SDC check::

  shift slow: hand-off SPEF against the flow's corner SPEF: 1 disagreements; endpoint hold 1.080, endpoint setup 0.035, endpoints timed 43218 and 32766, port hold 0.005, port setup 0.008, ports timed 360 and 291
  handoff_sdc: shift slow: hand-off SPEF against the flow's corner SPEF: endpoint u_span_distributor.u_span_seed.curve3[22]$_DFFE_PN0P_/SCD hold slack 0.904628 against 0.905708

Every plain SDC view agreed with the constraints exactly, and every other
comparison of the SPEF views stayed within 0.845 ps. The top's hand-off SPEF
gives every capacitance in 1 pF, scaled to the corner, while the flow's corner
SPEF keeps the extraction's values under a capacitance unit of 1.12 pF; the
values of the failing net agree to 8 significant digits. Timed in separate
sessions with the shift-mode constraints, the two files give output slews
of 0.5118 and 0.5151 ns at ``curve3[23]/Q``, with equal loads and delays, and
a hold time at the capture flop 1.08 ps apart. A copy of the flow's file with
its unit raised from 1.12 to 1.1200001 pF gives the hand-off file's slew and
slack to 3 fs, so the open timer's delay calculation at that net jumps for a
change of one part in 10^7. The view is as it should be. The check is left as
it is, so the item stands in signoff/pending, and the rest of the ``make
handoff`` recipe was run by hand in the same checkout: both levels' views were
built and passed the port check (runs/handoff_T23.txt).

The top's mutants were drawn anew on the mended RTL. 26 of 30 are caught, as
in release 1.1, with survivors 0, 6, 9 and 16 as before, and 19 of 20 in
control logic. The new survivor, mutant 100, holds ``ring[3]`` at 1 as the
condition on which the top's scan-enable copy takes copy 3. It is the
mutant of review row C5, which an induction proof outside the repository
showed to be equivalent; the sign-off command's own proof did not settle it
in this run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Own check
     - Slice
     - Top
   * - Flat timing, worst setup and hold
     - +0.271, +0.057 ns
     - +0.131, +0.023 ns
   * - Skew within a group, worst
     - 0.065 ns
     - 0.185 ns
   * - Closest stagger between groups
     -
     - 7.795 ns
   * - Hold buffers
     - 0.42%
     - 0.57%
   * - Idle power against the workload's
     - 0.0%
     - 7.9%
   * - Shift-workload drop
     - 0.069%
     - 0.858%
   * - Full-die drop, peak and shift
     -
     - 0.604%, 0.777%
   * - Spare cells, share and farthest logic cell
     - 1.27%, 121.6 um
     - 1.12%, 111.1 um
   * - Register-port bench
     -
     - 40 cases, 468 checks
   * - Hand-off SDC check
     - passed
     - failed at one endpoint (1.080 ps)

The release bars on T23's build in the same checkout, each level into its
own folder, passed at both levels::

  SIGNOFF PASS raster_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scarab_rast: 31 passed; not applicable: frozen, rebuilt, faults

The stricter antenna check on T23's merged top GDS (``make antenna-strict``,
32 minutes, outside ``make signoff``) found 0 items, with every Ant.b ratio
at most 220. The summary lines of the runs are in runs/signoff_T23.txt and
the hand-off views and read-back reports in runs/handoff_T23.txt.
