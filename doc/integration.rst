=============================
Scarab-RAST Integration Notes
=============================

Scarab-RAST sits between the display-list fetch on its west edge, the display
memory controller on its east edge, and the register master and the test
controller on its north edge. It takes its supply from the chip grid at
TopMetal2 taps on its north and south edges. These notes state what the block
assumes of its neighbours, how the test controller must drive it, and what is
handed over for chip integration. The ports and their rules are specified in
the Interface Specification, and the budgets at the ports in the
Specification, section Timing budgets.


Neighbours
==========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - Assumed behaviour
   * - display-list fetch
     - Keeps the valid/ready rules and sends every primitive as three beats,
       beginning with a header after every core reset. It completes every
       primitive that it has begun, because a flush waits for the remaining
       beats of a primitive that it covers. It belongs to the core reset
       domain and drops a partly sent primitive while ``rst_n`` is low.
   * - memory controller
     - Returns read data in the order of the requests, one word for each
       request, and holds each word until it is taken. It serves a read
       after every write to the same address that it has already taken, and
       it takes every write in the end, because a flush ends only when every
       write has been taken. It belongs to the core reset domain and drops
       its pending transfers while ``rst_n`` is low, so no read data owed
       from before a reset is delivered after it.
   * - register master
     - Keeps the four-phase handshake and holds address, data and direction
       stable while ``reg_req`` is high. It expects no fixed latency, since
       a flush command is acknowledged only after an earlier flush has
       ended. An access that a register-port reset interrupts may or may not
       have been performed, and the master repeats it. A write that a core
       reset interrupts may be performed again after the reset.
   * - display and other memory users
     - Write no word of the frame being drawn, and read it only after a flush
       has ended, since drawn pixels stay in the slices' caches until they
       are written back. They may write a frame between the end of a flush
       and the next primitive drawn into it, since a flush leaves every line
       invalid. After a core reset they treat as undefined every
       line that was dirty when the reset was asserted, because dirty lines
       and queued write-backs are lost and a write-back may have been cut
       part way.

The testbench's models of these neighbours keep the same assumptions.

Each reset must be held low for at least its minimum length, 100 ns for
``rst_n`` and for ``reg_rst_n`` (Specification, section Resets). The core clock must run for the core reset to
be released, and ``reg_clk`` for the register-port reset, as each release
passes through a two-flop synchronizer.


Clocks and port budgets
=======================

``clk`` runs at 155 MHz (6.451 ns) and ``reg_clk`` at 50 MHz (20 ns); the two
are asynchronous, and the register port crosses between them by a handshake
(Specification, section Clocks and modes). The budgets below are the block's own port
constraints, counted from the mean clock arrival at the port registers, with
every input driven by sg13g2_buf_4 and every output driving 20 fF
(Specification, section Timing budgets). The SDC files among the hand-off
views hold them for each mode.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ``prim_*``
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - ``mem_*``
     - ``clk``
     - 2.6 ns
     - 2.6 ns
   * - ``reg_*``
     - ``reg_clk``
     - 9 ns
     - 9 ns
   * - ``scan_in``, ``scan_out``
     - the chain's group clock, shift mode
     - 16 ns
     - 16 ns
   * - ``scan_en``
     - ``shift_slice0``, shift mode
     - 16 ns
     -


Test controller
===============

Clocks and static inputs
------------------------

test_mode is set before the first load and held for the whole test session.
In test_mode the reset synchronizers are bypassed, so ``rst_n`` and
``reg_rst_n`` act directly, and the controller holds both high through shift
and capture. ``reg_clk`` is not used in test_mode, because the register-port
domain then runs on the top group's clock. In capture the controller holds
the register-port inputs and does not strobe its outputs.

The controller drives ``clk`` at 125 MHz (8 ns) in shift. The block derives
the five shift groups from it by opening one root gate in each cycle, so every
chain shifts at 25 MHz. This is a requirement on the controller, which would
otherwise shift at 25 MHz directly. In test_mode ``clk`` may run at up to 155
MHz only between two consecutive capture edges, and every other interval
between rising edges is at least 8 ns. The controller stops ``clk`` before
the last capture edge of a pattern to raise ``scan_en``, as stated below.

Groups and chains
-----------------

Let E be the rising ``clk`` edge at which the block takes ``scan_en`` high.
Group g, counted in the order below, makes its n-th shift at edge
E + 2 + g + 5 (n - 1).

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - g
     - Group
     - Chains
     - First shift edge
   * - 0
     - slice0
     - 4, 5, 6
     - E + 2
   * - 1
     - slice1
     - 7, 8, 9
     - E + 3
   * - 2
     - slice2
     - 10, 11, 12
     - E + 4
   * - 3
     - slice3
     - 13, 14, 15
     - E + 5
   * - 4
     - top
     - 0, 1, 2, 3
     - E + 6

Chain 0 starts with the register port's output registers: ``reg_ack`` is its
first element and the 32 ``reg_rdata`` registers follow. The top's n-th shift
of a load thus puts ``scan_in[0]``'s n-th bit on ``reg_ack``, and a
controller that holds ``scan_in[0]`` low during the first top shift sees no
acknowledge raised by a load. The position of every register is in the chain
table of the hand-off views.

``scan_in`` of a chain is applied within 16 ns after its group's shift edge
and held until the group's next shift edge, which samples it. ``scan_out`` of
a chain changes after its group's shift edge and is valid from 16 ns before
the group's next shift edge. Both are timed against the group's own phase.

Each ``scan_out`` bit is its chain's tail ANDed with the OR of ``scan_en``
and the group's own scan-enable copy. It is constant 0 in func and capture
mode, so the test controller's inputs see no toggling there, and it is open
from before the first unload bit of a load until four ``clk`` cycles after
its group's last shift edge, when the copy falls. The first unload bit of a
load is the tail's value after the last capture edge. The bit that follows a
group's last shift must be read within the first 8 ns of its window, before
that copy falls. No path to ``scan_out`` is timed in capture mode.

scan_en protocol
----------------

Every group makes the same number L of shifts in a load, so L is the length
of the longest chain, and shorter chains are padded at the start of each load.

#. To end a capture, the controller stops ``clk``, raises ``scan_en`` and
   gives the next rising edge of ``clk`` at least 32 ns later. That edge is
   E. It is the last capture edge, and the block takes ``scan_en`` high at
   it. The rise is not timed against a running clock, because while every
   group captures the block samples ``scan_en`` at every edge, and capture
   edges may come at 155 MHz. After E the controller keeps ``clk`` stopped
   for at least 24 ns more, so that slice0's first shift edge, E + 2, comes at
   least 32 ns after E and the first unload bit, which the chain's tail takes
   at E, is at ``scan_out`` 16 ns before it. The shift constraints bound the
   path from E to slice0's ``scan_out`` bits to those 32 ns, budget included.
#. After slice0's L-th shift, at edge E + 5 L - 3, the controller drops
   ``scan_en`` within 16 ns and keeps it low at least until the top's L-th
   shift, at edge E + 5 L + 1. This fall is timed. The block samples it four
   ``clk`` cycles, 32 ns, after slice0's edge, and the constraints treat the
   path as a multicycle path of four cycles. Each group's ``scan_out`` stays
   open on its scan-enable copy, which falls at edge E + 5 L + 1 + g.
#. Edges E + 5 L + 2 to E + 5 L + 5 clock no group.
#. From edge E + 5 L + 6 every edge is a capture edge for every group, up to
   and including the edge that takes ``scan_en`` high again. There is at least
   one capture edge.

A group that has finished its L shifts is not clocked again until every group
has finished, so no group captures while another still shifts.


Hand-off views
==============

``make handoff`` writes the views of each level from the final databases of
``make signoff``, which runs it as its last step, into build/handoff/raster_slice
and build/handoff/scarab_rast. Nothing that it builds is committed. Each folder
holds a file VIEWS.txt that lists every view with its size.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View (file, for LEVEL raster_slice or scarab_rast)
     - Content
   * - GDS (LEVEL.gds)
     - layout of the slice, and of the top with the four slices and the
       four top SRAMs merged in
   * - LEF (LEVEL.lef)
     - abstract from the routed database with its signal pins, obstructions
       by layer, and the supply pins: on TopMetal1 for the slice, and the
       ten TopMetal2 taps listed under Supply for the top
   * - Liberty (LEVEL_slow.lib, LEVEL_fast.lib)
     - timing model at the slow and the fast corner, each written in a
       session of its own from the func SDC without its driving cells and
       case analysis, so that the scan ports keep their arcs
   * - netlist (LEVEL.v)
     - routed Verilog netlist with the scan chains stitched
   * - SPEF (LEVEL_slow.spef, LEVEL_fast.spef)
     - extracted parasitics at the slow and the fast corner, in a
       capacitance unit of 1 pF, with every capacitance already scaled to
       its corner
   * - SDC (LEVEL.MODE.slow.sdc, LEVEL.MODE.fast.sdc, for MODE func, shift
       and capture)
     - plain SDC of each mode at each corner, with the clocks, the port
       budgets against their reference pins, the case analysis, the
       exceptions and set_propagated_clock written out, and nothing
       sourced; the reasons for the exceptions stand in the project's
       constraints
   * - spare cells (spare_cells.tsv)
     - every spare cell with its cell, place, orientation, module and input
       nets, as listed under Spare cells
   * - SDC read-back (handoff_sdc_check.txt)
     - the comparison of the plain SDC with the project's constraints and of
       the SPEF views with the flow's corner parasitics, mode by mode and
       corner by corner
   * - chains (scan_chains.tsv)
     - for each chain its group, its ``scan_in`` and ``scan_out`` bit, its
       length and its first and last flop
   * - stagger (stagger.tsv and group_skew_and_stagger.txt, top only)
     - each group's sequencer slot, first shift edge after E, edges between
       shifts and chains, and the skew of each group and the closest
       stagger between groups at each corner from the flat timing of the
       same build
   * - IR results (ir_signoff.txt, ir_own_checks.txt)
     - the sign-off run's static drop of each rail with where it lies, and
       the project's shift-workload drop of each level and the full-die
       drop for the peak and the shift workload, each with its worst point

``make handoff`` fails on a missing or empty view, and when the abstract, the
two Liberty models and the netlist of a level do not list the same signal
ports. ``make handoff-test``, part of CI, shows it failing on such inputs.

The flow extracts each level once with the platform's extraction rules for
IHP SG13G2, at their nominal values, and times the slow corner with every
capacitance 1.12 times the extracted value and the fast corner with 0.88
times, resistance unchanged, as the sign-off command does. The SPEF views hold
those scaled values. An integrator who extracts the layout again with the
kit's own corner rules will read other figures.

The reference pins of the port budgets are the register clock pins nearest
the mean clock arrival at the routed layout, and they differ between the
corners, so each corner has its own SDC. Before the views are gathered,
``make handoff-sdc`` times every mode and corner of each level in two
single-corner sessions of the open timer, one with the project's constraints
and one with the plain SDC, on the same netlist, Liberty models and SPEF view,
and fails if the worst setup or hold slack of any port or endpoint, or the
worst or total negative slack, differs by more than 1 ps. The same sessions
read the flow's own corner parasitics and hold the SPEF views to them within
1 ps. The check also fails on an SDC that sources a file or names a missing
object, and ``make handoff-sdc-test``, part of CI, shows it failing on such
inputs.


Supply
======

VDD and VSS each enter at five TopMetal2 taps from the chip grid, three along
the south edge over the slices and two along the north edge. These ten taps
are the block's only supply pins, and the chip grid must connect to every
one. Each tap is 20 x 10 um; the table gives its lower left corner in the
top's coordinates (3,741.6 x 1,870.68 um), as the top's abstract has it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Rail
     - South edge (x, y in um)
     - North edge (x, y in um)
   * - VDD
     - (457.7, 68.78), (1,860.8, 68.78), (3,263.9, 68.78)
     - (925.4, 1,828.78), (2,796.2, 1,828.78)
   * - VSS
     - (457.7, 28.78), (1,860.8, 28.78), (3,263.9, 28.78)
     - (925.4, 1,788.78), (2,796.2, 1,788.78)

The block's static IR limit of 2 percent per rail counts from the taps, so
the chip grid's own drop up to them is not part of it. Within the block the
drop is shared as 0.64% for the slice and 0.96% for the top's own grid
(Specification, section Power grid and IR drop). Run T23 (release 1.2) read
0.73% (VDD) and 0.74% (VSS) for the top in sign-off, 0.858% for the top in
the shift workload and 0.604% (peak) and 0.777% (shift) for the full die in
the own checks.


Pins
====

The flow places every signal pin at the die edge from the synthesized
netlist's port list (flow/pin_place.py, with each level's order in
flow/settings): the bits of each edge are spread evenly over the edge's window
on the layer's routing tracks, 10 um in from the window's ends, in the order
given below, and the bits of a bus run from bit 0 upward. The coordinates are
the pin centres in the level's own coordinates, from the floorplan of runs T17, T20 and T23 (releases 1.0 to 1.2), whose pins are the same;
the abstract LEF among the hand-off views holds each pin's shape.

Top (3,741.6 x 1,870.68 um):

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 58

   * - Edge
     - Layer
     - Span (um)
     - Ports in order (bits)
   * - north
     - Metal4
     - x 1,435.68 to 2,305.92 at y 1,870.68, between the two north SRAM
       pairs, west to east
     - ``scan_in`` (16), ``reg_clk``, ``reg_rst_n``, ``reg_req``,
       ``reg_write``, ``reg_addr`` (8), ``reg_wdata`` (32), ``clk``,
       ``rst_n``, ``test_mode``, ``scan_en``, ``reg_ack``, ``reg_rdata``
       (32), ``scan_out`` (16): 113 bits
   * - west
     - Metal3
     - y 1,271.34 to 1,860.6 at x 0, within the top band, south to north
     - ``prim_valid``, ``prim_ready``, ``prim_data`` (64): 66 bits
   * - east
     - Metal3
     - y 1,271.34 to 1,860.6 at x 3,741.6, within the top band, south to
       north
     - ``mem_rd_req_valid``, ``mem_rd_req_ready``, ``mem_rd_req_addr`` (24),
       ``mem_rd_data_valid``, ``mem_rd_data_ready``, ``mem_rd_data`` (64),
       ``mem_wr_valid``, ``mem_wr_ready``, ``mem_wr_addr`` (24),
       ``mem_wr_data`` (64): 182 bits
   * - south
     - TopMetal2
     - see Supply
     - supply taps only

The west and east pins lie within the height of the top band, next to the
primitive queue and the evict buffer, because the slice row below carries the
slices' own routing up to TopMetal1. ``scan_in[k]`` and ``scan_out[k]``
belong to chain k, whose group the table under Groups and chains gives.

Raster slice (909.6 x 1,247.4 um), placed four times by the top: all 360
signal pins are on the north edge on Metal4, x 10.08 to 899.52 at y 1,247.4,
west to east in this order: ``fill_req_valid``, ``fill_req_ready``,
``fill_req_y`` (11), ``fill_req_line`` (6), ``fill_valid``, ``fill_ready``,
``fill_data`` (64), ``px_valid``, ``px_ready``, ``px_y`` (11), ``px_k`` (9),
``px_lane_valid`` (3), ``px_dist`` (120), ``px_color`` (24), ``px_opacity``
(8), ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` (3),
``scan_out`` (3), ``flush_req``, ``flush_done``, ``busy``, ``evict_valid``,
``evict_ready``, ``evict_y`` (11), ``evict_line`` (6), ``evict_word`` (2),
``evict_data`` (64). Its supply pins are on TopMetal1.


Spare cells
===========

Both levels carry spare modules for a later change in the metal layers alone
(Specification, section Spare cells). The view spare_cells.tsv of each level
lists every spare cell with its instance name, cell, lower left corner in the
level's own coordinates, orientation, module number and input nets, as the
flow placed it. The slice holds 26 modules and the top 75, 19 cells each:
two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_a22oi_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1``, ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2``
and ``sg13g2_sdfrbpq_1``, a tie pair and two ``sg13g2_antennanp`` diodes. No
logic cell lies more than 150 um from a module.

A metal-only change keeps every cell in its place and changes only wires and
vias. It may use any spare cell of the list.

* A combinational spare is taken into use by cutting its inputs from the
  module's tie-low net and connecting them to the new function's nets; its
  output is open until then. Unused inputs of a used gate stay on the tie
  nets of its module.
* A spare flop already sits on its group's scan chain, with its scan input
  and output and its scan enable connected, so a flop taken into use stays
  scanned. D and RESET_B are cut from the tie nets. In the slice its clock is
  the slice's ``clk``, behind the slice's root gate. At the top it is the
  clock of the unit gate whose registers lie nearest its module (the list's
  CLK column names the net), so it stops when that unit idles. A function on
  another clock of the group needs its clock pin moved to that branch, which
  changes the clock tree and needs the tree's timing signed off again.
* A diode goes on a rerouted spare input or a new long load where the
  antenna check asks for one.
* The ID register's value 0x5C4B0001 comes from 32 tie cells, one for each
  bit (``u_register_port.g_id_bit[i].u_tie``), each with one load near the
  register port. A bit is changed by moving its load to a tie of the other
  value, the tie pair of the nearest spare module.

Every change is timed and checked again at both levels, and a change in the
slice applies to all four copies.
