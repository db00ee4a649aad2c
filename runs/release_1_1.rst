===========
Release 1.1
===========

Release 1.1 adds spare cells at both levels for a later metal-only change,
gives each bit of the ID register a tie cell of its own, and writes the
hand-off SDC and SPEF views so that a chip team's timer reads them as they
are. The function is unchanged. Run T18 tried the spare stage on both levels
and found one routed setup miss at the top. Run T19, the first release run,
failed one gate-level item at the top, and the top's idle power rose with its
spare flops. Run T20 is the release, with the register port's output
registers at the head of chain 0 and the top's spare flops on the unit gates.

T18: spare cells on both levels
===============================

T18 ran the flow on both levels with the spare-cell stage of commit 3d920c6
and the ID ties of commit 185d7ef, then the sign-off command whole on each
level, the project's equivalence jobs, scan shift simulations, timing checks,
spare-cell check and hand-off SDC check. The slice passed everything at once
(SIGNOFF PASS, 30 checks). Its share of spares is 1.27% and its utilization
63.12%.

At the top the first spare grid, at a pitch of 190 um, gave 65 modules and
1.02% of the standard-cell area at insertion, which would have fallen under
1% once the tree and repair had grown the cells, so the pitch went to 170 um
(75 modules, 1.13% on the final layout). The routed top then read, in the
flow's ECO stage::

  eco before: setup 0.058 ns, hold 0.061 ns, slew violations 0, capacitance violations 0
  eco after: setup -0.003 ns, hold 0.061 ns, slew violations 0, capacitance violations 0

The routed database had no violation, only less than the stage's 0.1 ns
margin, and the repair round made it worse. The worst path after it ran from
``u_fill_evict.u_owner.valid[0]`` to the fill-request ready of slice 0's band
port, through a 0.544 pF net across the band. Release 1.0's routed top read
+0.124 ns in the flow, on a path of the span distributor, and its ECO stage
only mended two slew misses. The spares moved the placement, and with it the
worst paths of the band.

The ECO stage now runs up to two rounds, and keeps the routed database if the
repair leaves a violation that the routed database did not have. On T18's
database the second round mended the path::

  eco round 1: setup -0.003 ns, hold 0.061 ns, slew violations 0, capacitance violations 0
  eco round 2: setup 0.065 ns, hold 0.061 ns, slew violations 0, capacitance violations 0

.. list-table:: T18 against release 1.0 (T17), flow and own checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (T17)
     - T18
   * - slice utilization, cells
     - 62.37%, 26,278
     - 63.12%, 26,916
   * - top row fill, cells
     - 81.89%, 99,668
     - 82.14%, 100,424
   * - top worst setup, flow
     - +0.124 ns
     - +0.065 ns
   * - slice chains
     - 1,293, 1,293, 1,292
     - 1,302, 1,302, 1,300
   * - top chains 0 to 3
     - 2,607, 2,607, 2,607, 2,606
     - 2,626, 2,626, 2,626, 2,624
   * - hold buffers, slice and top
     - 0.43%, 0.52%
     - 0.42%, 0.49%
   * - skew in the top group at slow
     - 0.176 ns at most
     - 0.209 ns
   * - closest stagger
     - 7.779 ns
     - 7.766 ns

The spare-cell check passed on both final layouts (slice 1.27%, farthest
logic cell 121.6 um from a module; top 1.13%, 111.1 um, 32 ID ties with one
load each within 173 um of the register port's registers). The equivalence
jobs passed in 7 s and 17 s, the scan shift simulation passed through all 16
chains, and every own timing check passed. The hand-off SDC check passed at
both levels in every mode and corner. The top's whole sign-off run passed 23
checks, among them structure, equiv, rtl, crossings, routing, slack, clocks,
sdc and ir, and was stopped during its DRC check, with macros, LVS, gatesim and
mutants not yet ended, to free memory for the release run T19, which ran them
all on the same layout.

For the comparison with release 1.0, release 1.0's layout was rebuilt from
the build files of e06cff0 before the spare cells went in. Its flow reports
equalled T17's (top row fill 81.89%, flow setup +0.124 ns), and the sign-off
command's slack check on it gave T17's figures again (slice +0.473 and +0.103
ns, top +0.230, +0.787 in shift and +0.085 ns), now with every mode and
corner apart. Those per-mode figures stand in the release table of the
README.

T19: release 1.1
================

T19 is ``make signoff`` from a clean checkout of commit a57ea7e, in 1 h 26 min.
Its layout, netlists and chain tables are byte for byte T18's. The slice gave
SIGNOFF PASS (29 checks). The top passed 29 checks, DRC, LVS, rtl, equiv,
slack, clocks and mutants among them, and failed one item of gatesim::

  FAIL  gatesim      23 of 24 items passed, 1780 s
          fail final/test=scan,seed=11,verilator+rand+reset+1: fails from seed2, seed3, ones: BENCH FAIL,
          after: ERROR 2290000 ps line 6: read requested in capture after a load took 16 clk edges, where capture alone takes 14
  SIGNOFF FAIL scarab_rast (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, faults, record

The failing run is the test-mode run of the bench. It reads ID on ``clk``
edges throughout a load of 16 shifts, a load cut by both resets and a second
load of 16, and times each read that it requests in capture after a read that
it also requested in capture. A gate-level run of the failing case from random
start 2, with the register port's registers printed at every ``clk`` edge
(built from the sign-off command's own netlist model of T19, outside the
repository), shows what happens. The last read of the first load's capture is
requested at edge 243 and is still in flight when the cut load raises
``scan_en`` at edge 253. At the top group's first shift edge, 259, the load
moves the chain's data one place, ``reg_ack`` takes a 1 and ``reg_rdata``
takes 4d810186 from the registers before them on the chain, and the bench
takes that as the read's acknowledge, 16 edges after the request. From start
1 the registers before them hold 0 and the read runs on, and on the RTL and
the synthesized netlist, which have no chains, the load moves nothing. In
release 1.0's chain 3 the flops ``pending``, ``reg_ack`` and ``held_addr``
had only register-port flops in the 16 places before them; in T19's they have
flops of ``u_fill_evict`` and ``u_span_distributor``. The spare modules moved
the placement, and the stitch orders each chain by placement.

A read in flight when a load begins is not defined by the Interface
Specification, since the test controller holds the register-port inputs
through a test session's capture and does not strobe the outputs, and in
shift the port's registers carry scan data. The miss therefore lies in the
bench's check, which counts an acknowledge that arrives during a shift. The
bench is locked and unchanged, the run stays in, and the item is listed in
signoff/pending. Release 1.1 is therefore not signed off at the top. No stitch
order was tried against the run, since an order chosen to pass it would hide
the dependence rather than remove it. A probe of ``register_port``'s RTL alone,
with both clocks on one clock and no reset, read ID three times from 3,000
random start states of all its registers: the first read took 0 to 14 edges
and returned other data in 1,496 runs, and the second and third took 13 edges
and returned the ID every time, so the port itself recovers within one
access.

The hand-off step passed at both levels (19 views of the slice, 20 of the
top). Every plain SDC read back to its constraints with no difference at any
port or endpoint, in every mode and at both corners, and every SPEF view to
the flow's corner parasitics within 0.142 ps. The hand-off check's gap to
sign-off was not measured in the run itself, because the check looked for
sign-off's figures without their library-corner suffix; that lookup is
corrected after the release, and its test now names the figures as sign-off
does. Read from the two reports of T19, the open timer on the plain SDC and
hand-off SPEF gives these worst slacks against sign-off's, which extracts the
layout afresh:

.. list-table:: Open timer on the hand-off views against sign-off, T19 (ns)
   :header-rows: 1

   * - Level, corner
     - Setup, func / shift / capture
     - Hold, every mode
   * - slice, slow
     - +0.271 / +1.441 / +0.271 against +0.493 / +1.656 / +0.493
     - +0.220 against +0.292
   * - slice, fast
     - +1.683 / +3.235 / +1.683 against +1.696 / +3.370 / +1.696
     - +0.059 against +0.099
   * - top, slow
     - +0.109 / +0.066 / +0.115 against +0.121 / +0.299 / +0.198
     - +0.183 against +0.186
   * - top, fast
     - +2.104 / +4.889 / +2.104 against +2.164 / +4.945 / +2.163
     - +0.063 to +0.079 against +0.083

The release bars on T19's build, each level into its own folder in the same
checkout, gave SIGNOFF PASS at the slice (30 checks, the record check among
them) and SIGNOFF FAIL at the top (30 checks passed, the record check among them,
and gatesim failed on the same item).

.. list-table:: T19's own checks
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - scan shift simulation, captures of 1 to 3 edges
     - 3 chains, 50,803 bits and edges
     - 16 chains, 461,693 bits and edges
   * - flat timing, worst setup and hold over all modes and both corners (ns)
     - +0.271, +0.057
     - +0.065, +0.042
   * - skew within a group, worst (ns)
     - 0.065
     - 0.209 (top group, slow)
   * - closest stagger between groups (ns)
     -
     - 7.766 (slice3 against top, slow)
   * - hold buffers, share of the cell area
     - 0.42%
     - 0.49%
   * - idle power, share of the workload's
     - 0.0%
     - 9.1%
   * - shift workload's static drop, worst rail
     - 0.069%
     - 0.858%
   * - full-die drop with both grids, peak and shift workloads
     -
     - 0.623%, 0.802%
   * - spare cells: share, farthest logic cell
     - 1.27%, 121.6 um
     - 1.13%, 111.1 um, 32 ID ties with one load each
   * - hand-off SDC and SPEF read back, largest difference (ps)
     - SDC 0.000, SPEF 0.142
     - SDC 0.000, SPEF 0.142

Equivalence, the four-state checks of the RTL and of the netlist (ID read as
5c4b0001), the clock-slew check, the sequencer proof, the pipeline assertions
and the power checks' own test passed too. The stricter antenna check, which
stands outside ``make signoff``, ran afterwards on T19's merged top GDS in 26
minutes and found 0 items, every Ant.b ratio at most 220.

Between T19 and T20
===================

Two changes of the flow followed T19, and neither touches the RTL.

* The stitch puts the register port's output registers at the head of the
  top's chain 0, ``reg_ack`` first and the 32 ``reg_rdata`` registers after
  it (commit 9f28f13). The top's first shift of a load now gives ``reg_ack``
  the test controller's ``scan_in[0]`` bit, which the bench holds low, and no
  longer its chain neighbour's captured state. The chain lengths stay 2,626,
  2,626, 2,626 and 2,624. This is a rule of the chain order, stated in the
  specification and the integration notes, and not an order picked by trying
  the run: it holds for any placement, since the acknowledge comes from
  ``scan_in[0]`` whatever its neighbours are.
* The top's spare flops take the clock of the nearest unit gate below the
  top gate instead of the top gate's output (commit d5ded6c), so they stop
  when their unit idles. Of the 75, 42 sit on ``span_distributor``'s gate, 17
  on ``edge_setup``'s, 13 on ``fill_evict``'s and 3 on ``arc_stepper``'s.

A trial layout of the top with both changes, in a working build, gave the
sign-off command's gatesim check 24 of 25 items passed, the 25th being the
pending row, which the command asked to remove since nothing failed under it,
and the own idle-power check 7.5% of the workload's (7.115 of 95.281 mW). The
pending row was then removed (commit fc26060).

T20: release 1.1
================

T20 is ``make signoff`` from a clean checkout of commit f47f9ff, in 1 h 30
min. The slice's layout is T19's. Both levels gave SIGNOFF PASS::

  SIGNOFF PASS raster_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  gatesim      24 of 24 items passed, 1667 s
  SIGNOFF PASS scarab_rast: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's sign-off slacks at the slow corner are +0.126 ns in func, +0.185 ns
in capture and +0.298 ns in shift, and hold is +0.084 ns at the fast corner
(T19: +0.121, +0.198, +0.299 and +0.083). The flow's ECO stage read +0.062
ns before and +0.063 ns after its two rounds, short of its 0.1 ns aim, and
kept the repaired database, which has no violation. The top's cell area rose
by 11,652 um2 against T19, to 1,502,209 um2, and its row fill from 82.14 to
82.78 percent, most of it in hold buffers (0.60 percent of the cell area, from
0.49) and in the repair after global routing.

The hand-off step passed at both levels (19 views of the slice, 20 of the
top). Every plain SDC read back to its constraints with no difference at any
port or endpoint, and every SPEF view to the flow's corner parasitics within
0.142 ps in the slice and 0.078 ps at the top (runs/handoff_T20.txt). The
check now prints the open timer's gap to sign-off's own figures:

.. list-table:: Open timer on the hand-off views against sign-off, T20 (ns)
   :header-rows: 1

   * - Level, corner
     - Setup, func / shift / capture
     - Hold, every mode
   * - slice, slow
     - +0.271 / +1.441 / +0.271 against +0.493 / +1.656 / +0.493
     - +0.220 against +0.292
   * - slice, fast
     - +1.683 / +3.235 / +1.683 against +1.696 / +3.370 / +1.696
     - +0.059 against +0.099
   * - top, slow
     - +0.080 / +0.064 / +0.078 against +0.126 / +0.298 / +0.185
     - +0.186 against +0.199
   * - top, fast
     - +2.073 / +4.889 / +2.066 against +2.182 / +5.022 / +2.183
     - +0.078 against +0.084

The release bars on T20's build, each level into its own folder in the same
checkout, gave SIGNOFF PASS at both levels::

  SIGNOFF PASS raster_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS scarab_rast: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: T20's own checks
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - scan shift simulation, captures of 1 to 3 edges
     - 3 chains, 50,803 bits and edges
     - 16 chains, 461,693 bits and edges
   * - flat timing, worst setup and hold over all modes and both corners (ns)
     - +0.271, +0.057
     - +0.060, +0.070
   * - skew within a group, worst (ns)
     - 0.065
     - 0.170 (top group, slow)
   * - closest stagger between groups (ns)
     -
     - 7.757 (slice3 against top, slow)
   * - hold buffers, share of the cell area
     - 0.42%
     - 0.60%
   * - idle power, share of the workload's
     - 0.0%
     - 7.5% (7.115 of 95.281 mW)
   * - shift workload's static drop, worst rail
     - 0.069%
     - 0.858%
   * - full-die drop with both grids, peak and shift workloads
     -
     - 0.623%, 0.804%
   * - spare cells: share, farthest logic cell
     - 1.27%, 121.6 um
     - 1.12%, 111.1 um, 32 ID ties with one load each
   * - hand-off SDC and SPEF read back, largest difference (ps)
     - SDC 0.000, SPEF 0.142
     - SDC 0.000, SPEF 0.078

Equivalence, the four-state checks of the RTL and of the netlist (ID read as
5c4b0001), the clock-slew check, the sequencer proof, the pipeline assertions
and the power checks' own test passed too. The stricter antenna check, which
stands outside ``make signoff``, ran afterwards on T20's merged top GDS in 31
minutes and found 0 items, every Ant.b ratio at most 220.
