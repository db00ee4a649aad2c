=================
Top: routed runs
=================

Run T4 stopped in global routing with 9,203 overflowing gcell edges. Trial
global routes of its clock-tree database showed where the overflow came from.
A quarter of it lay in the band of rows above the slices, and the rest in the
two 21.6 um strips beside slice0 and slice3 and along the 3.78 um gap at the
die's south edge. The floorplan had left rows 11.6 um wide in those strips
(beside each slice's 10 um halo), and the placer had put 276 logic cells there,
up to 1,200 um below the band. Their wires ran down the strips and along the
south edge, where no other layer can carry them.

.. list-table:: Trial global routes of the T4 clock-tree database
   :header-rows: 1

   * - Layer adjustments (Metal2, Metal3, Metal4, Metal5)
     - Congested regions in the band
     - In the strips and the south gap
     - Overflow (tracks)
   * - 0.65, 0.5, 0.15, 0.15 (the slice's settings, run T4)
     - 2,064
     - 1,289
     - 9,203
   * - 0.3, 0.3, 0.15, 0.15
     - 354
     - 1,234
     - 4,484
   * - 0.3, 0.3, 0.15, 0.15 and TopMetal1 for signals
     - 174
     - 993
     - 4,085

The fixes went into the next run together. Rows narrower than 25 um are no
longer made, so the strips beside the outer slices and the channels hold no
cells. Global routing holds back 0.45 of Metal2 and 0.3 of Metal3 at the top.
TopMetal1 stays free of signals, since the strips, not the band, gave most of
the overflow. Placement repair now also sees the shift mode, so the top group's
scan-enable copy gets a buffer tree (its 10,400 loads had none in T4 and cost
6.03 ns of shift-mode setup). Every net that crosses a slice's edge gets an
antenna diode before global routing (1,447 of them), because the slice's
abstract has no antenna areas for the antenna check.

Run T5 (the flow of commit de0124e on the RTL of 905e605) reached GDS. Global
routing ended with 1,442 tracks over the adjusted capacity on 1,197 gcell
edges, all within the layers' full capacity, and detailed routing went from 78
violations to none.

.. list-table:: Run T5
   :header-rows: 1

   * - Stage
     - Worst slack, all modes and corners (ns)
     - Cells
     - Utilization of the rows
   * - Detailed placement (ideal clocks)
     - +0.179
     - 93,076
     - 78.4%
   * - Clock tree
     - +0.094
     - 97,548
     - 80.8%
   * - Global route, repaired
     - +0.053
     - 101,322
     - 82.0%
   * - Detailed route, the flow's extraction
     - +0.118
     - 101,475
     - 82.0%

Hold buffers came to 904 cells (0.53% of the standard-cell area). The whole top
flow from synthesis to GDS took 22 minutes.

A part of the sign-off command's checks was then run on T5: placement, grid,
macros, antenna, electrical and routing passed, but setup failed at the slow
corner in func (-0.544 ns, 4 endpoints) and in capture (-0.333 ns, 3
endpoints)::

    fail setup/func/slow_1p08V_125C: -0.54426 ns (at least 0), u_fill_evict.g_slice[0].u_port.entry_valid$_DFF_PN0_/Q
         to u_clock_control.g_unit_gate[3].u_gate.u_gate/GATE; 4 of 22034 endpoints miss, by 1.015 ns in all
    fail setup/capture/slow_1p08V_125C: -0.33292 ns (at least 0), u_fill_evict.g_slice[0].u_port.entry_valid$_DFF_PN0_/Q
         to u_register_port.core_rdata[0]$_DFFE_PN0P_/D; 3 of 22034 endpoints miss, by 0.4705 ns in all

The path runs from the band stage above slice0 to fill_evict's clock gate by
the clock root, about 1.8 mm, through an or4_1 that drives 150 fF. The flow had
read +0.128 ns at that gate. Its extraction counted the vias at a
ten-thousandth of the technology LEF's 20 ohm, because the platform's wire
script writes its via values into the cut layers. With the LEF's resistance the
flow reads -0.204 ns there. Sign-off also adds about 11% to the wires at the
slow corner, which explains most of the rest. The flow's extraction now uses the
LEF's via resistance at both levels, and the top's repair keeps 0.3 ns of setup
back.

The shift-mode setup miss of T4 is gone: sign-off found nothing under its
pending row.

Run T6 (commit 0482670, with the slice of S9) took the fixes of T5 into the
flow: extraction at the LEF's via resistance, 0.3 ns of setup margin in the
top's repair, the slices' chain outputs gated by ``test_mode`` at the top, and
the slice's timing views written with the scan ports' arcs. Global routing
began with 51 tracks of overflow, all within the layers' full capacity, and
detailed routing went from 1,134 violations to none. The flow read +0.300 ns
after routing; sign-off read +0.004 ns of setup in func at the slow corner and
+0.063 ns of hold at the fast corner.

.. list-table:: Run T6, sign-off slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.004
     - +0.200
     - +2.230
     - +0.072
   * - shift
     - +0.172
     - +0.200
     - +4.910
     - +0.063
   * - capture
     - -0.237
     - +0.200
     - +2.141
     - +0.072

The whole sign-off run failed on these items, each fixed at the commit named:

- structure: five combinational loops and five nets with two drivers at
  ``scan_out[4]`` to ``[6]``, ``[14]`` and ``[15]``. Where synthesis had named
  the slice's output net after the port, scan stitching moved the port to a
  new net while the old one kept the port's name. The chain's tail now moves
  instead (ef74512). ``reg_wdata[31:24]``, which no register reads, are
  allowed as unread inputs, and the interface specification says so.
- equiv: 10,416 registers' next states differed from the synthesized netlist,
  because every scan cell's enable pin hangs on a scan-enable copy in
  ``u_clock_control`` rather than on ``scan_en``. The scan cells' enable pins
  are now held low with ``scan_en`` for the comparison; the project's
  equivalence job proves the copies' cone against all-zero enables.
- crossings: 33 crossings from the register port's registers, which run on
  the top group's clock in test mode, to ``reg_ack`` and ``reg_rdata``. They are
  listed as static in shift and capture, since the test controller strobes
  neither.
- electrical: ``rst_n`` reached three registers with no buffer. Placement
  repair in both modes had taken its port buffer away; the ports are now seen
  to again after repair.
- slack: ``scan_out[4]`` missed its capture-mode bound of 2.6 ns by 0.237 ns,
  because the slice's view now carries the 2.3 ns from its chain tail to its
  pin. In capture the test controller does not strobe ``scan_out``, and the
  bound is now one core period.
- sdc: ``scan_en`` and slice0's scan ports stood 1.62 ns off the mean clock
  arrival, beyond the 3% allowed with macros. The arrival helper finds no
  register of a slice group at the top, so those ports now refer to the
  slice's clock pin (cfa7880). The capture-mode budget of ``scan_out`` stays
  open, as the specification's limits give the scan ports none in capture.

Run T8 is ``make signoff`` from a clean checkout of cfa7880, which rebuilds
both levels and runs the sign-off command whole on each.

Run T8 is ``make signoff`` from a clean checkout of cfa7880. The slice rebuilt
to the same figures as S9 and its whole run gave SIGNOFF PASS, with the record
check within 2% of runs/signoff.csv. The top's whole run passed structure,
crossings, slack in every mode at both corners, clocks, constrained,
exceptions, gatesim, power, routing, IR and LVS, and failed on two items:

- electrical: ``rst_n`` again reached three registers with no buffer. The
  port buffer was put back after placement repair, but timing repair took it
  away again; placement now puts port buffers back after timing repair too
  (7ca71e2).
- sdc: ``scan_en`` and slice0's scan ports still stood 1.60 ns off. The check
  measured ``scan_en`` against its one register, the first scan-enable copy on
  ``clk``, and counted slice0's ports with it. ``scan_en`` now refers to
  ``clk`` (c12c7e7). An sdc-only run on T8's layout with those constraints
  left only the capture-mode budget of ``scan_out``, which is pending.

Size, mutants (24 of 30) and the capture budget of ``scan_out`` stayed open as
listed. The scan shift simulation of the routed top through all 16 chains,
the equivalence job on both levels' routed netlists, and the four-state
checks passed on T8's databases; they ran beside the sign-off run rather than
after it, to save time.

Run T9 is the top's flow at 7ca71e2 on the slice of T8, with its whole
sign-off run at d679a9d, whose shift-mode constraints differ from the flow's in
the reference of ``scan_en`` and the slice groups' ports. ``rst_n`` now has its
port buffer. The flow read +0.283 ns after routing, with 949 hold buffers
(0.56%) at 82.0% of the rows and no router violation.

.. list-table:: Run T9, sign-off slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.023
     - +0.173
     - +2.389
     - +0.070
   * - shift
     - +0.420
     - +0.173
     - +5.030
     - +0.070
   * - capture
     - +0.023
     - +0.173
     - +2.389
     - +0.070

Lock, design, bench, placement, structure, grid, antenna, coverage, macros,
crossings, electrical, parasitics, slack, corners, clocks, exceptions,
constrained, power, gatesim, routing, IR and LVS passed. Size, sdc (the
capture budget of ``scan_out``) and mutants (24 of 30) are open as listed.
DRC, equiv, rtl, levels, goals and record had not finished when the run was
stopped for want of time, so T9 has no verdict. The top's setup
margin at the slow corner is 23 ps.

Run T10 is ``make signoff`` from a clean checkout of 48b1373, whose steps now
run in lanes: the slice's whole sign-off run beside the top's flow, then the
top's whole sign-off run beside the own checks and the power checks. The flow
and constraints are those of d679a9d, and both levels rebuilt to the same
netlists and DEFs as T8's slice and T9's top (the files compare equal). The
slice's whole run gave SIGNOFF PASS again and recorded the same 17 figures.

The top's whole run stopped two checks, rtl and equiv, on the scan-enable
hold: it named the enable pins of four scan flop masters, and the top has no
``sg13g2_sdfrbp_1``. The hold now names the enable pins by one pattern
(3f5fa8a). A run of the two checks alone on T10's layout then passed both, rtl
with 381 of 33,213 compare points resting on 20,000 random cycles rather than
a proof. The top's whole sign-off run was then repeated at 3f5fa8a on the same
layout, with ``--record``.

The first whole run gave SIGNOFF FAIL on those two checks alone. It passed
lock, design, bench, placement, structure, grid, antenna, coverage,
crossings, macros, parasitics, electrical, slack, corners, power, IR, LVS,
clocks, exceptions, constrained, routing, gatesim, DRC (3 of 3, 114
minutes into the run, the slices and SRAMs as black boxes), levels and goals, and left
size, sdc (the capture budget of ``scan_out``) and mutants (24 of 30) open as
listed. The whole run repeated at 3f5fa8a gave SIGNOFF OPEN:
27 checks passed, rtl and equiv among them, DRC again (130 minutes in), and
only size, sdc and mutants stayed open as listed. It recorded the top's 19
figures in runs/signoff.csv. Its summary lines, and the slice's, are in
runs/signoff_T10.txt.

.. list-table:: Run T10, the top's sign-off slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.023
     - +0.173
     - +2.389
     - +0.070
   * - shift
     - +0.420
     - +0.173
     - +5.030
     - +0.070
   * - capture
     - +0.023
     - +0.173
     - +2.390
     - +0.070

The own checks ran on T10's routed databases and passed: the scan shift
simulation of the slice (3 chains) and of the top (16 chains, 458,349 bits and
edges checked, with captures of 1, 2, 3 and 1 edges), the equivalence job at
both levels, the four-state checks on the RTL and the synthesized netlist,
and the timing checks with their planted-fault tests.

.. list-table:: Run T10, own timing checks (flat across both levels at the top)
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - Worst setup, slow, func / shift / capture (ns)
     - +0.387 / +1.542 / +0.387
     - +0.283 / +0.522 / +0.255
   * - Worst hold, slow / fast (ns)
     - +0.237 / +0.056
     - +0.164 / +0.059
   * - Skew within a shift group, slow / fast (ns)
     - 0.094 / 0.062
     - at most 0.162 / 0.108
   * - Closest stagger between groups, slow / fast (ns)
     -
     - 7.846 / 7.885
   * - Worst clock-tree slew, slow (ns)
     - 0.153
     - 0.286
   * - Hold buffers, share of cell area
     - 0.40%
     - 0.56%

The power checks ran on the routed top for the first time. The top's
gate-level workload simulation took 70 minutes.

.. list-table:: Run T10, own power checks
   :header-rows: 1

   * - Check
     - Slice
     - Top
     - Full die
   * - Idle power against full load (at most 15%)
     - 0.0% of 32.7 mW
     - 7.7% of 93.1 mW
     -
   * - Shift workload, worst drop VDD / VSS (share)
     - 0.069% / 0.052% (0.64%)
     - 0.842% / 0.858% (0.96%)
     - 0.761% / 0.713% (1.6%)
   * - Peak workload, worst drop VDD / VSS (share)
     -
     -
     - 0.598% / 0.610% (1.6%)

The stricter antenna check (``make antenna-strict``, which counts a
protection diode only from the metal that joins it) ran on the top's GDS of T9,
which holds the same layout: no item in any of
the deck's 31 categories, from the same edit of the kit's deck run before the
script held it. The script's own run on T10's GDS, in 82 minutes at four
threads, gave the same: PASS, 0 items in 31 categories.

Run T11 repeats both levels' whole sign-off runs on T10's layout, because the
bench gained directed sequences for the second review's cases (frame base
changes, flushes against later primitives, rim coverage). RTL, flow and
constraints are unchanged since T10, so T10's build was used, with the sources
of a clean checkout of 0298546. The slice's whole run gave SIGNOFF PASS and
recorded the same 17 figures (mutants 27 of 30 and 20 of 20).

The first top run was started beside the slice's run instead of after it.
Its LVS check found no sign-off of the slice, because the slice's run had
emptied its folder, and it reported an error for the slice macro. That run
was stopped, and the top's whole run was started again once the slice had
passed. ``make signoff`` already runs them in that order. The second run gave
SIGNOFF OPEN, as T10 did: 27 checks passed, DRC among them (143 minutes into
the run), and only size, sdc and mutants are open, as ``signoff/pending``
lists them. The recorded 19 figures are the same as T10's. The top's mutant
score is 24 of 30 again. The control draw gave 19 of 20, where T10 gave
20 of 20. Mutant 100 (a scan-enable copy, active only in shift mode) was a
survivor this time; earlier draws had set it aside or caught it.
The summary lines are in ``signoff_T11.txt``.
