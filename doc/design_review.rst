=========================
Scarab-RAST Design Review
=========================

The plan was reviewed before design work by working concrete cases through it
against the specification's targets. Findings R1 to R12 are the faults that
could be shown with a failing case, and the plan was corrected for each. The
architecture as refined for the Specification was reviewed in the same way,
and S1 to S4 are the cases found there. The changes made after the first
synthesis (edge setup on one multiplier, the distributor's fixed point, the
shared band stage of fill and evict, the scan_out gating and the register
port's reset handling) were reviewed again, and A1 to A4 are the cases found
there. Each of those was worked by hand and shown in a simulation of the RTL
units concerned. The closure runs of the top after RTL freeze (T10 to T15)
gave C1 to C6, each found in a sign-off report, a flow report or a mutant run.

The covering runs are these:

* the testbench runs ``+test=workload``, ``+test=shapes``, ``+test=ordering``
  with seeds 2 and 3, ``+test=registers``, ``+test=reset`` with seeds 5 and 6
  from a random start, ``+test=crossing``, ``+test=stress`` with seeds 8 and
  9, ``+test=arcs`` and the test-mode run ``+test=scan``,
* the protocol models run by ``make model``, which are ``line_protocol``,
  ``line_protocol_words`` and ``pixel_pipeline``, with their variants that
  must fail,
* the formal proof of the shift sequencer in tests/formal, run by
  ``make formal``,
* the scan shift simulation, run by ``make scan-shift`` (scripts/scan_shift.py
  with the bench in tests/scan), which checks every chain through loads and
  captures of 1 to 3 edges, and at the top also the order in which the five
  groups are clocked from a 125 MHz ``clk``, and scripts/test_scan_shift.py,
  which shows it failing on a swapped chain, a cut chain and a scan enable
  held high,
* the slice's sign-off run, with setup and hold in every mode at both corners
  and the electrical checks.

All of these have run. When the rows below were first written, the scan
shift simulation had run on the slice only and the top's layout checks,
sign-off run, scan shift simulation and IR runs had not; each has run since,
and the last whole set of them is run T16's (``make signoff`` at commit
672c208), in which every one passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A slice caches only two of its row shares, so a full-screen fill
       misses on every line and a 1,200-pixel span needs 600 fill words
       through the one read channel, far beyond 100 cycles.
     - serious
     - The 100-cycle figure is stated for filled spans, with the bound of at
       least 600 cycles for first-touch spans beside it.
     - ``+test=workload``, which reports both figures, 100.1 and 2,315
       cycles at commit b7e6f95
   * - R2
     - Rows y and y + 2 at one x share a cache index. On a near-vertical
       stroke the eviction for row y + 2 reads the dirty line while row y's
       pixel is still between B0 and B6, and that blend is lost.
     - serious
     - Eviction reads, flush reads and fill writes join the conflict check. A
       line move waits until no pixel of its index is in flight and holds
       new ones, and a hit sets the dirty bit as it leaves L1.
     - ``pixel_pipeline`` and its variant that does not wait for B0 to B6,
       ``+test=ordering`` (rows y and y + 2 sharing a line index,
       near-vertical strokes over cached rows with a flush in traffic)
   * - R3
     - ``scan_en`` changing 16 ns after one group's edge still moves when the
       next group shifts 8 ns later, so shift setup fails by over 8 ns.
     - serious
     - ``scan_en`` is retimed through five unscanned flops on the ungated
       ``clk``, one copy for each group, each taking the one before in that
       group's slot, and each group uses its own copy.
     - sequencer proof, which covers the four-cycle path into the first copy,
       shift-mode setup and hold at both corners in the sign-off runs of the
       slice (S9, T10) and the routed top (T6, T10), scan shift simulation of
       the slice and of the routed top through all 16 chains (T6 and T10
       netlists)
   * - R4
     - The register-port clock mux followed ``scan_en``, so each load and
       unload gave the register-port flops an extra or a lost edge and put
       chains 0 to 3 out of step.
     - serious
     - The select is test_mode, which is static in a test session. In
       capture the register-port inputs are held and its outputs are not
       strobed.
     - scan shift simulation of the slice and of the routed top (T6 and T10
       netlists), which checks that loads and unloads of chains 0 to 3 stay
       in step across captures of 1, 2, 3 and 1 edges, and capture-mode
       timing in the top's sign-off runs (T6, T10). No run takes the register-port
       clock from the port to show the old fault.
   * - R5
     - ``rst_n`` asserted with fills outstanding lets the owed data arrive
       after release, so the first new miss takes stale words and writes
       them back to the wrong address. A half-sent primitive fails the same
       way.
     - serious
     - The neighbours belong to the core reset domain and drop pending
       transfers during ``rst_n``. The testbench's models keep this.
     - ``+test=reset`` (``rst_n`` with fills outstanding and a primitive half
       sent), ``line_protocol`` and its variant that keeps owed reads
   * - R6
     - A 0.5 ns SRAM clock advance leaves about 1,600 SRAM inputs failing hold,
       and a delay cell on each would take 0.9 % of the cell area.
     - serious
     - The advance is about 1.0 ns at the slow corner, and skew and stagger are
       measured at registers.
     - hold into the SRAMs with the 1.0 ns clock advance at both corners in the
       slice's sign-off runs (S8, S9, T10), and the hold-buffer share of the
       own timing checks (0.40% of the slice's cell area and 0.56% of the
       top's in T10). The top's four SRAMs are sinks of its register tree and
       met hold at both corners in T6 and T10
   * - R7
     - No grid carried the north-south current across the slice row, and no
       IR run counted the drop in the slices' TopMetal1.
     - serious
     - The top's TopMetal2 straps land on each slice's TopMetal1 at a fixed
       pitch, and the slice's run takes its sources at those points.
     - the slice's ir check with its sources at the landing points (0.065% in
       S9, passed again in T10) and the top's (T8, T10), and the project's own
       shift-workload and full-die IR checks for both workloads on the routed
       top of T10 (Specification, section IR results)
   * - R8
     - A lane held while the others moved on can meet a pixel of the same
       bank or the same address when it is released.
     - minor
     - A conflict or a miss holds the whole L1 group.
     - ``pixel_pipeline`` and its variant that holds lanes one by one,
       ``+test=ordering`` (the same pixel back to back)
   * - R9
     - A flush could end before the primitives queued ahead of it had been
       drawn.
     - minor
     - A flush first waits until every primitive that it covers has been
       drawn, a partly sent one included.
     - ``+test=ordering`` (flush with primitives queued), ``+test=registers``
       (flush with a primitive partly sent). The protocol models leave this
       wait out.
   * - R10
     - After a capture whose length is not a multiple of five cycles, the
       first group to shift was not slice0.
     - minor
     - While every scan-enable copy is low the ring waits at the top's slot,
       so slice0 always shifts first.
     - sequencer proof, which shows that the first copy loads only in the
       top's slot, and the scan shift simulation of the routed top with
       captures of 1, 2, 3 and 1 edges (T6 and T10 netlists)
   * - R11
     - The root clock net had ten loads against the kit's fanout limit of 8.
     - minor
     - The root buffer drives two buffers that share the loads.
     - electrical checks, with the clock root's fanout, in the top's
       sign-off runs (T6, T10: fanout passed)
   * - R12
     - The groups can be staggered inside the block only from a clock faster
       than the 25 MHz shift rate.
     - minor
     - None in the block. The test controller drives ``clk`` at 125 MHz in
       shift, as the Integration Notes require.
     - the top's shift-mode timing at 125 MHz in its sign-off run (T6) and
       its scan shift simulation
   * - S1
     - A slice whose scan-enable copy had fallen was opened for capture while
       later groups still shifted, so it captured values from registers that
       were still moving.
     - serious
     - The scan-enable copies run on the ungated ``clk``. A group's root gate
       stays closed from its last shift until every copy is low, and then
       every gate opens together for capture.
     - sequencer proof, whose common capture rule holds that a group whose
       copy is low is clocked only on edges that clock all five groups and
       fails on a copy of clock_control whose gates open as soon as their
       own copy falls; scan shift simulation of the slice, which checks
       that each capture changes every chain, and of the routed top (T6 and
       T10 netlists), which checks the groups clocked at every edge of a
       load and its captures
   * - S2
     - A flush wrote back dirty lines but left clean lines valid. The tag
       holds only the row, so after a FRAME_BASE change a clean line of the
       old frame hit and was blended into the new one.
     - serious
     - A flush invalidates every line. A FRAME_BASE write starts a flush,
       and the new base applies when that flush ends.
     - ``+test=ordering`` (FRAME_BASE changes, with directed sequences: a
       half-opaque pixel at (0, 0) of frame B after frame A's pixel and a
       flush, dirty lines at a FRAME_BASE write without a flush command, and
       a return to frame A after its words were changed in memory, each held
       against the word a stale line would give), ``+test=stress`` (flushes
       and base changes among random primitives), ``line_protocol`` for the
       invalidation
   * - S3
     - The arc stepper gave the rims only as row extents, so arc rims were
       drawn without anti-aliasing.
     - serious
     - Each rim is an edge that carries a real signed distance at every
       pixel, and the stepper only bounds the spans. The rim distance is the
       quadratic form (r^2 - \|p - c\|^2) / 2r, which departs from the true
       distance d by d^2 / 2r. In the model test's sweep that is at most 25 of
       255 in coverage at radius 2 and about 2 at radius 100.
     - ``+test=shapes`` (arcs, rings and discs, and a ring of radius 100
       whose rim pixels at the shallow crossing 99.5 rows from the centre
       must be partly covered), ``+test=stress``, and ``make model-test``,
       which holds the reference model's rim coverage to the Euclidean
       distance to the circle over radii 2 to 400, so that a model written
       with row extents alone would fail it
   * - S4
     - A flush line move checked only B0 to B6, so it could start in the
       cycle in which a pixel of the same index left L1, and that pixel then
       wrote into the line after the move had read it.
     - serious
     - The start rule of a line move includes L1. The RTL keeps a stricter
       rule, in which a move starts only when B0 to B6 are empty and the
       whole L1 group is held while any move is active.
     - ``pixel_pipeline`` and its variant without the L1 term,
       ``+test=ordering`` (a flush in traffic), and ``make pipeline-asserts``,
       which binds assertions into every slice for the bench's ordering and
       stress runs: no move starts in the cycle a group leaves L1, no group
       leaves L1 during a move, and no pixel of the moved line is in B0 to
       B6. It fails unless a group left L1 while a flush waited, and it
       fails on slice copies whose flush may start as a group leaves L1
   * - A1
     - An arc with a hole of radius 1/16 pixel and an outer radius near 4,096
       pixels, centred off the screen at (-2048, -2048), drives the inner
       rim's walk value past 2^27 pixels. It wrapped, the far test read it as
       far outside, and pixels of coverage 72 and 111 were dropped.
     - serious
     - The rim walk value is one bit wider (51 bits), enough for every
       centre and radius of the 12.4 range.
     - a simulation of edge setup, arc stepper and distributor on that arc
       before and after the change, not kept; the bench cannot afford the
       arc's 2,000 rows within its time limit, so no kept run covers it
   * - A2
     - After the last capture edge E, a clock edge 8 ns later lets slice0
       shift at E + 2, 16 ns after E, so its first unload bit would have to
       be at ``scan_out`` at E itself.
     - serious
     - The integration notes keep ``clk`` stopped at least 24 ns after E.
       The path from E to ``scan_out`` is timed in capture mode within one
       core period in the slice. At the top, where capture mode holds
       ``scan_out`` constant (C2), shift mode bounds slice0's chain tails to
       ``scan_out`` by 32 ns less the output budget.
     - capture-mode timing of the slice (S9) and shift-mode timing of the top
       (T12) in their sign-off runs
   * - A3
     - A core reset asserted 70 to 100 ns after the core performed a write
       cleared the write, and ``reg_ack`` still rose during the reset from a
       completion flag that had crossed before it.
     - serious
     - The register port sees the core reset at once through a reset
       synchronizer on its own clock and raises no acknowledge while it is
       low. The access stays pending and is performed again after the reset.
     - ``+test=crossing``, whose checker now fails on an acknowledge at any
       port clock edge that finds the core reset asserted; it failed on the
       earlier RTL
   * - A4
     - A stream of one-row lines draws one primitive every 85 cycles, bound
       by edge setup rather than the lanes.
     - minor
     - None. The requirements set no rate for short primitives, and the
       Specification states the setup time and the seed time of about 25
       cycles a span.
     - the Specification, section Edge setup
   * - C1
     - The worst setup path of the routed top at the slow corner (+0.023 ns
       in sign-off, T10 and T11) ran from a slice port's band stage, about
       1.8 mm across the die through an or4 driving 150 fF, into the enable
       of fill_evict's unit clock gate, whose clock pin sits early in the
       tree.
     - serious
     - The unit's idle flag reaches the gate through a register on the top
       clock. The unit leaves idle only on an edge that took a slice request,
       so the registered term covers every busy cycle after the first, and
       the slices' requests still open the gate in their own cycle (RTL
       commit d38f161).
     - the assertion ``fill_evict_edge_kept`` in every bench run, which holds
       the gate open in every cycle of the unit's earlier combinational need,
       and ``make gate-enable-test``, in which it fails the bench on a copy
       whose requests no longer open the gate and on one whose register
       resets closed; the top's sign-off setup in T12 (+0.208 ns)
   * - C2
     - In capture the top's ``scan_out`` followed the chain tails through a
       gate that only ``test_mode`` closed, so capture mode needed an output
       budget that the specification gives the scan ports in shift only.
     - serious
     - Each group's ``scan_out`` gate opens on ``scan_en`` or the group's
       scan-enable copy, both held low in capture and functional mode, so
       ``scan_out`` is constant there. ``scan_en`` alone would close it
       after slice0's last shift while later groups are still read.
     - the top's scan shift simulation, which reads every chain before each
       shift and after the last and asserts that each copy rises while
       ``scan_en`` is high and falls after its group's last read (it fails on
       a netlist that feeds slice0's copy to the top group's gate); the
       floorplan check of the gate and its planted cases; the sdc check of
       the early and whole sign-off runs
   * - C3
     - The flow repaired the routed design on wires about 11% lighter than
       sign-off's slow corner and kept a uniform 0.3 ns for it, so the top
       read up to 431 ps better than sign-off and the slice up to 145 ps
       worse.
     - serious
     - The routed stages read the extraction at sign-off's capacitance scale
       for each corner, and the ECO stage repairs on it. The router's timer
       still reads sign-off's own parasitics 2 to 213 ps worse than
       sign-off's timer, so the flow stays pessimistic.
     - runs/parasitic_correlation.rst, the worst ten endpoints of each mode
       on T10's and T12's layouts
   * - C4
     - A mutant that holds an L1 group on a false conflict with an invalid
       B6 lane survived, since the arcs run allowed a few cycles of slack
       between runs that draw into two slices at once.
     - minor
     - None in the design. A group waits at L1 only for a conflict with a
       valid lane, a miss or a line move, so equal block sequences in one
       slice must take equal cycles.
     - ``+test=arcs``, whose per-slice block sequences compare cycle counts
       with no slack
   * - C5
     - The verdict of the top's control mutant 100 differed between sign-off
       runs (survivor, equivalent, caught). Its equivalence proof ran past
       the sign-off command's 20 s limit in some runs, and one run read a
       case file changed after its bench had been compiled.
     - minor
     - The mutant cannot change an output: an induction proof of
       ``scan_enable[4] == scan_enable[3] || ring[3]`` on clock_control,
       run outside the repository, makes its update equal the original's.
       Runs start from a clean checkout. The draw after commit d38f161
       replaces it, and both mutant runs of that draw proved it equivalent.
     - the two mutant runs of the top at commit 9994545 and the whole
       sign-off run of T13
   * - C6
     - With the registered gate enable of C1, fill_evict's clock passed one
       more edge after the unit fell idle, and the band's slot phase, the
       ports' readies and the check turn advanced on it, so the slices' slots
       moved one cycle against their traffic after each idle stretch. The
       cached-span figure rose from 100.0 to 100.1 cycles and failed the
       top's goal in T13.
     - serious
     - The three hold on the edges that the earlier combinational enable
       would have blocked (the unit idle, no slice request, the read port
       open), so the unit's slots run as with the gate closed on time (RTL
       commit b792ce6).
     - ``+test=workload``, which gives 100.0 cached-span and 2,324.0
       first-touch cycles again, and the goals check of the top's sign-off
       run, which passed in T15; ``own_slot_free`` in every bench run


Release 1.1
===========

Release 1.1 adds spare cells at both levels and corrects the hand-off views.
Its plan was reviewed against the requirements, the plan and the project at
release 1.0, working its cases through the flow scripts, and V1 to V5 are the
cases found there. H1 to H3 are the faults of release 1.0's hand-off that the
release corrects. R1 and R2 are what the first release run, T19, found. Each
row names the check or run that covers it. The checks ran in run T20 (``make
signoff`` from a clean checkout of the release commit f47f9ff), and the
planted-fault tests in CI.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The hand-off SDC views were copies of the constraints, which source
       the sign-off command's helper by its install path and call its
       arrival procedure, and only the helper set the propagated clocks. A
       chip team's timer has neither.
     - serious
     - Each mode's SDC is written for each corner by the open timer after
       the constraints, with the reference pins, values and
       set_propagated_clock written out and nothing sourced.
     - ``make handoff-sdc``, which fails on a sourced file or a missing
       object, and ``make handoff-sdc-test``, which plants both
   * - H2
     - The slow and fast SPEF views carried the corner's capacitance scale
       only in a C_UNIT of 1.12 and 0.88 pF, which a reader can miss.
     - serious
     - Each corner's SPEF holds its capacitances scaled, with a unit of
       1 pF. The integration notes give the relation to the extraction
       rules.
     - ``make handoff-sdc``, which holds the SPEF views to the flow's corner
       parasitics within 1 ps, and ``make handoff-sdc-test`` with a SPEF
       scaled twice and one in the old unit
   * - H3
     - The README called release 1.0 a tag, which does not reach the
       repository that a chip team receives.
     - minor
     - Each release is named by its commit and its run.
     - the README's status and release table
   * - V1
     - A check of the hand-off SDC against a figure of the flow's timer is
       not reproduced by a fresh session, which reads the same SPEF up to
       0.2 ns worse than sign-off's, and a worst slack on an internal path
       would match even with a wrong reference pin on every port.
     - serious
     - The constraints (with the helper) and the plain SDC are timed in two
       single-corner sessions of the same timer on the same netlist, SPEF
       and Liberty models, and every port's and endpoint's worst setup and
       hold slack and the totals must agree within 1 ps. The plain files
       carry set_propagated_clock. The gap to sign-off is recorded apart.
     - ``make handoff-sdc`` at both levels, every mode and both corners, and
       ``make handoff-sdc-test`` with a moved reference pin, a changed
       budget and a missing set_propagated_clock
   * - V2
     - A dont_touch spare flop stops the scan stitch, which connects its scan
       input and a new output net, and the tree builder, which moves its
       clock pin.
     - serious
     - Only combinational spares, their ties and tie nets are dont_touch.
       Spare flops are fixed and left free, and the spare-cell check compares
       every spare's cell, place, orientation and inputs with the insertion
       list.
     - ``make spare-cells`` and ``make spare-cells-test`` (a moved, resized,
       rotated or rewired spare), the scan shift simulation through the
       spare flops
   * - V3
     - The ID value was a constant that synthesis folds into the read mux,
       and the tie repair of detailed placement replaces and renames every
       tie that is not dont_touch.
     - serious
     - Each bit's tie is instantiated behind ``tie_cell``, kept by synthesis,
       and set dont_touch with its net before that repair.
     - ``make spare-cells``, which finds all 32 ties by name with one load
       each near the register port, its test with a missing tie and one of
       two loads, and ``+test=registers``, which reads the ID
   * - V4
     - The slice cannot stay at 62.37% with its spares, since the outline is
       locked, and the top's band rows were already about 82% full.
     - minor
     - The outlines stay. The slice rises to 63.12%, inside the
       specification's 60 to 64%, and the top's spares stay near 1%, its row
       fill rising from 81.89% to 82.14%.
     - the floorplan check of the placed slice, the flow's utilization
       reports, ``make spare-cells`` (share within 1 to 2%)
   * - V5
     - The spare modules held no antenna diode, a base-layer cell that a
       rerouted spare input or a new load of a slice output may need.
     - minor
     - Every module holds two unconnected ``sg13g2_antennanp``.
     - ``make spare-cells``, against the insertion list
   * - R1
     - The bench's test-mode run on the top's final netlist failed from three
       of four start states in T19: a read still in flight when a load began
       saw ``reg_ack`` rise at the top's first shift, with its chain
       neighbour's captured 1, and took other registers' data as the ID.
     - major
     - The register port's output registers lead chain 0, ``reg_ack`` first,
       so the first shift gives it the controller's ``scan_in[0]`` bit,
       whatever the placement.
     - sign-off gatesim on the final netlist (T20: 24 of 24); chain table
       and scan shift simulation
   * - R2
     - The top's spare flops ran on the top gate, which stays open in func
       mode, and raised the top's idle power from 7.9 to 9.1 percent of its
       workload's in T19.
     - minor
     - Each top spare flop takes the nearest unit gate's clock, below the top
       gate, and stops when that unit idles.
     - own idle-power check (T20: 7.5%); ``make spare-cells`` compares each
       spare flop's clock net with the insertion list

The job plan also kept the test inputs unchanged while its own planted-fault
inputs belong in tests/cases. The bench cases and the model are unchanged,
and the planted-fault tests of the spare-cell and SDC checks write their bad
inputs from the built layouts or from a small block of their own, so they
commit none.


Release 1.2
===========

Release 1.2 mends four functional faults of release 1.1, each with a failing
case, and F1 to F4 are those cases. P1 is what the first layout run of the
mended RTL, T21, found. Each row names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The \|u\| bound max + 7/16 min truncated its second term, so for edges
       of a few sixteenths of a pixel it fell below \|u\| and the crossing at
       d = -1/2 moved inward. The triangle (414.125, 401.1875), (414.4375,
       400.9375), (414.5, 401.0) lost pixel (414, 400), exact coverage 37.
     - serious
     - The term is rounded up. Each row crossing is also widened by 1/512
       pixel, which covers the up to 0.0013 pixel that the reciprocal of \|uy\|
       and the truncated step can put a crossing inside the exact one.
     - ``+test=shapes`` (that triangle and primitives with edges of 1/16 to
       1 pixel)
   * - F2
     - A flush command with enable 0 written while a primitive was partly
       transferred waited for beats that the queue no longer took, and the
       register port stalled every later write.
     - serious
     - The queue takes the second and third beats of a primitive whatever
       CONTROL.enable holds. A disable stops acceptance at the next header.
     - ``+test=registers`` (flush and disable inside a primitive, FRAME_BASE
       written after), the bench's prim_ready and accepted-beat checks
   * - F3
     - A register-port reset cleared the held access while the core's
       synchronized request was still high. With unequal arrival of the
       reset, the core could perform a write of CONTROL with data 0.
     - serious
     - The held access has no reset. Pending alone qualifies it.
     - ``make register-port-test`` (register_port with a skewed reset tree)
   * - F4
     - A core reset arriving at the acknowledge edge could leave ``reg_ack``
       at 1 and the pending flag at 1, so the access was acknowledged and
       then performed again, and ``reg_ack`` rose a second time with
       ``reg_req`` low.
     - serious
     - ``reg_ack`` decides. The pending flag is also cleared on the edge
       after ``reg_ack`` rises, 20 ns, long before a core reset of its
       minimum 100 ns ends.
     - ``make register-port-test``
   * - P1
     - Timing-driven placement strung the buffers of the top's scan enable,
       which functional timing holds constant, 36 deep to 10,505 loads, and
       sign-off read -0.143 ns in shift mode on it in T21.
     - major
     - The detail-placement stage rebuilds the enable's buffers as a tree by
       place, at most eight loads a buffer.
     - the top's sign-off slack check in shift mode (T22: +0.751 ns)
