====================================
Parasitics: flow against sign-off
====================================

Sign-off extracts the routed layout once with the kit's pattern rules and the
technology LEF's via resistance. It then gives the slow corner that SPEF with
every capacitance scaled by 1.12, and the fast corner with 0.88, resistance
unscaled. Up to run T10 the flow extracted with the same rules but read the
nominal SPEF at both corners. Its routed repair therefore saw wires about 11%
lighter than sign-off's slow corner, and the top kept a uniform setup margin
of 0.3 ns for it.

Now each routed stage (detailed routing, the ECO stage, finish and the views)
writes the nominal SPEF and one copy for each corner whose capacitance unit
carries sign-off's scale. Every scene reads its own corner's copy, and a view
session reads that of its corner. The flow's flat timing reads the copy of the
corner that it times, for each level and for each slice instance.

Placement, clock-tree and global-route repair still time both corners on the
rules' nominal estimates, since the router's estimates from extraction rules
take no scale by corner. Per-corner layer values would replace the rules'
estimates altogether. Those stages keep the top's 0.3 ns margin.

Correlation
===========

The routed databases of run T10 (signed off in run T11) were timed in the
router's timer, one mode and corner to a session as sign-off does, with three
sets of parasitics. The first is the flow's old nominal SPEF, the second the
same extraction at sign-off's scale (the new flow), and the third sign-off's
own SPEF of the corner. The slack of each of sign-off's ten worst endpoints
in each mode (setup at the slow corner, hold at the fast one) was compared with
sign-off's own slack there. The table gives the flow's slack at sign-off's
worst endpoint and the range of the error (flow less sign-off) over the ten.

.. list-table:: Run T10 layout, flow against sign-off (run T11), worst ten endpoints
   :header-rows: 1

   * - Level, mode, check
     - Sign-off worst (ns)
     - Old: worst (ns), error (ps)
     - New: worst (ns), error (ps)
     - Sign-off's SPEF in the flow's timer: error (ps)
   * - slice, func, setup
     - +0.473
     - +0.387, -103 to -69
     - +0.212, -262 to -237
     - -213 to -193
   * - slice, capture, setup
     - +0.473
     - +0.387, -103 to -69
     - +0.212, -262 to -237
     - -213 to -193
   * - slice, shift, setup
     - +1.687
     - +1.542, -145 to -132
     - +1.471, -216 to -193
     - -194 to -175
   * - slice, every mode, hold
     - +0.096
     - +0.056, -46 to -36
     - +0.048, -50 to -46
     - -47 to -45
   * - top, func, setup
     - +0.023
     - +0.283, -8 to +431
     - -0.036, -178 to -16
     - -160 to -19
   * - top, capture, setup
     - +0.023
     - +0.283, -8 to +431
     - -0.036, -178 to -16
     - -160 to -19
   * - top, shift, setup
     - +0.420
     - +0.522, -35 to +102
     - +0.200, -300 to -220
     - -204 to -171
   * - top, every mode, hold
     - +0.070
     - +0.073, -1 to +23
     - +0.062, -11 to -2
     - -16 to -2

With the old parasitics the top read up to 431 ps better than sign-off on
long wires and the slice up to 145 ps worse, so one margin could not fit both.
With the new ones every compared endpoint reads worse in the flow than at
sign-off, by 2 to 300 ps. The top's worst endpoint in the functional mode:

::

    sign-off   u_span_distributor.u_span_seed.operand_b[9]$_DFF_PN0_/D   +0.0232
    old flow   u_span_distributor.u_span_seed.operand_b[9]$_DFF_PN0_/D   +0.4545
    new flow   u_span_distributor.u_span_seed.operand_b[9]$_DFF_PN0_/D   -0.0356

The aim of about 20 ps was not reached, and the parasitics are not the cause
of what remains. The third column shows that the router's timer reads
sign-off's own SPEF 2 to 213 ps worse than sign-off's timer does. Both read
the same wire and pin capacitance on the nets that were compared, so the rest
lies in the delay calculation. On the slice's worst path the data arrival
differs by 204 ps over 5.3 ns, and the launch clock by 31 ps. The router's
extraction itself gives a median net 4 to 5% more capacitance than sign-off's
extraction of the same layout (total 1.8% at the top), with the same
resistance, which accounts for the rest of the gap between the second and
third columns. No setting of the router's timer was found that closes it.

Repair margin
=============

Because the flow now reads worse than sign-off at every compared endpoint,
repair on extracted wires (detailed routing and the ECO stage) aims at zero
setup slack (the routed setup margin of 0.0 ns at both levels). The hold
margin stays 0.03 ns. The stages on estimates keep their margins (0.3 ns at
the top, none in the slice).

ECO stage
=========

The ECO stage reads the routed database, extracts it afresh at sign-off's
scale and stops without an edit when setup, hold, slew and capacitance all
pass. Otherwise it takes the fill out, sizes and buffers within an
incremental global route, routes in detail on 8 threads and fills again. On
run T10's databases:

.. list-table:: ECO stage on the run T10 databases
   :header-rows: 1

   * - Level
     - Before: setup, hold (ns), slew, capacitance
     - After
     - Edits
     - Run time
   * - slice
     - +0.212, +0.060, 0, 0
     - unchanged
     - none
     - 6 s
   * - top
     - -0.036, +0.062, 0, 0
     - +0.002, +0.072, 0, 0
     - 1 buffer and 9 cells resized, 65 hold buffers; 0 router violations, 0 antenna violations
     - 57 s

The top's hold buffers pad endpoints that met hold within the 0.03 ns margin.
This ECO layout has not been signed off.
