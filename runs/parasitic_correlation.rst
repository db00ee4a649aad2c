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

Worst ten endpoints of the top
------------------------------

The tables below list the top's ten worst endpoints in each mode with the
old parasitics, as the reference for run T12 further down. Sign-off's slack
is run T11's, the flow's is the old nominal SPEF's in the router's timer.
Names drop the u\_ prefixes, a register's cell suffix and the wrapper
instance of a clock gate or memory macro. The difference is flow less
sign-off, taken before rounding. The three modes gave the same ten hold
endpoints with the same figures.

.. csv-table:: Run T10 layout, old flow against run T11, func, setup at slow
   :header: "Endpoint", "Sign-off (ns)", "Flow (ns)", "Difference (ps)"
   :widths: 64, 12, 12, 12

   "span_distributor.span_seed.operand_b[9]/D", +0.023, +0.455, +431
   "clock_control.g_unit_gate[3]/GATE", +0.069, +0.340, +271
   "edge_setup.mult_a[2]/D", +0.105, +0.348, +243
   "register_port.core_rdata[0]/D", +0.280, +0.487, +207
   "prim_queue.word_data[33]/D", +0.291, +0.283, -7
   "span_distributor.span_seed.operand_b[16]/D", +0.298, +0.465, +166
   "edge_setup.mult_a[3]/D", +0.299, +0.463, +165
   "prim_queue.word_data[32]/D", +0.304, +0.296, -7
   "prim_queue.word_data[35]/D", +0.316, +0.308, -8
   "prim_queue.word_data[34]/D", +0.317, +0.309, -8

.. csv-table:: Run T10 layout, old flow against run T11, capture, setup at slow
   :header: "Endpoint", "Sign-off (ns)", "Flow (ns)", "Difference (ps)"
   :widths: 64, 12, 12, 12

   "span_distributor.span_seed.operand_b[9]/D", +0.023, +0.455, +431
   "edge_setup.mult_a[2]/D", +0.105, +0.348, +243
   "register_port.core_rdata[0]/D", +0.280, +0.487, +207
   "prim_queue.word_data[33]/D", +0.291, +0.283, -7
   "span_distributor.span_seed.operand_b[16]/D", +0.298, +0.465, +166
   "edge_setup.mult_a[3]/D", +0.299, +0.463, +165
   "prim_queue.word_data[32]/D", +0.304, +0.296, -7
   "prim_queue.word_data[35]/D", +0.316, +0.308, -8
   "prim_queue.word_data[34]/D", +0.317, +0.309, -8
   "prim_queue.word_data[41]/D", +0.321, +0.313, -8

.. csv-table:: Run T10 layout, old flow against run T11, shift, setup at slow
   :header: "Endpoint", "Sign-off (ns)", "Flow (ns)", "Difference (ps)"
   :widths: 64, 12, 12, 12

   "edge_setup.first[41]/SCE", +0.420, +0.522, +102
   "edge_setup.first[40]/SCE", +0.420, +0.522, +102
   "edge_setup.second[11]/SCE", +0.422, +0.524, +102
   "edge_setup.second[39]/SCE", +0.426, +0.527, +101
   "edge_setup.first[10]/SCE", +0.426, +0.526, +100
   "edge_setup.first[47]/SCE", +0.427, +0.527, +100
   "edge_setup.first[11]/SCE", +0.428, +0.528, +100
   "span_distributor.g_slice[3].slice_walker.px_lane_valid[1]/SCE", +0.626, +0.592, -35
   "span_distributor.g_slice[3].slice_walker.px_lane_valid[2]/SCE", +0.627, +0.592, -34
   "span_distributor.g_slice[3].slice_walker.px_lane_valid[0]/SCE", +0.627, +0.593, -35

.. csv-table:: Run T10 layout, old flow against run T11, every mode, hold at fast
   :header: "Endpoint", "Sign-off (ns)", "Flow (ns)", "Difference (ps)"
   :widths: 64, 12, 12, 12

   "fill_evict.evict_low/A_ADDR[2]", +0.070, +0.073, +3
   "clock_control.core_reset.synced/D", +0.073, +0.073, -1
   "fill_evict.evict_low/B_DIN[22]", +0.078, +0.083, +5
   "fill_evict.evict_high/B_DIN[27]", +0.081, +0.100, +20
   "fill_evict.evict_low/B_DIN[20]", +0.082, +0.084, +2
   "fill_evict.evict_low/B_DIN[19]", +0.083, +0.086, +3
   "fill_evict.evict_high/B_DIN[26]", +0.084, +0.086, +2
   "fill_evict.evict_high/B_DIN[22]", +0.084, +0.107, +23
   "fill_evict.evict_high/B_DIN[29]", +0.089, +0.102, +13
   "fill_evict.evict_low/B_DIN[18]", +0.092, +0.095, +3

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

Run T12 layout
==============

Run T12 routed the top at commit 6ac7dd5 with the flow described above, so
its routed stages read the corner copies at sign-off's scale. Its routed
database was timed in the router's timer by the same method, one mode and
corner to a session, on the flow's own final SPEF of each corner. The slices
were timed by their Liberty views, as sign-off times them. The endpoints are
sign-off's ten worst of each mode in run T12 (setup at the slow corner, hold
at the fast one). Sign-off's figures were taken from its timing reports of
run T12, and the flow's from the timer's endpoint reports at the same pins.
Run T12's sign-off ran the electrical, parasitics, corners and slack checks
only.

.. list-table:: The top, flow against sign-off at sign-off's worst ten endpoints
   :header-rows: 1

   * - Mode, check
     - Before, T10 against T11: sign-off worst (ns), difference (ps)
     - After, T12: sign-off worst (ns), difference (ps)
   * - func, setup
     - +0.023, -8 to +431
     - +0.208, -92 to -19
   * - capture, setup
     - +0.023, -8 to +431
     - +0.208, -92 to -19
   * - shift, setup
     - +0.420, -35 to +102
     - +0.271, -178 to +24
   * - func, hold
     - +0.070, -1 to +23
     - +0.087, -37 to -2
   * - capture, hold
     - +0.070, -1 to +23
     - +0.087, -38 to -2
   * - shift, hold
     - +0.070, -1 to +23
     - +0.087, -9 to -2

In func and capture the flow now reads 19 to 29 ps below sign-off at the
memory-output registers of prim_queue, and 91 to 92 ps below at two
slice_walker registers fed from a slice's px_ready port. Hold reads 2 to
38 ps below. In shift the scan-enable pins and the enable of a slice's clock
gate read 119 to 178 ps below.

One endpoint reads better in the flow than at sign-off. The path to
scan_out[1] in shift runs from the scan_en port under the max-delay bound of
the scan-out paths, through the scan-out gates, and the flow gives it 24 ps
more slack. It is the only one of the 60 compared endpoints where the flow is
optimistic, so the routed setup margin of 0.0 ns rests on a premise that
holds at the other 59. That endpoint keeps +0.315 ns at sign-off. Its cause
was not traced, because sign-off's timing report does not print that path.

The flow's finish stage reported a worst setup slack of +0.117 ns for this
database. The timer gives the same figure at edge_setup.mult_a[0]/SCE in
shift, where sign-off gives +0.272 ns:

::

    sign-off   u_edge_setup.mult_a[0]$_DFF_PN0_/SCE   arrival 33.4420   required 33.7140   slack 0.2720
    flow       u_edge_setup.mult_a[0]$_DFF_PN0_/SCE   arrival 33.5541   required 33.6710   slack 0.1169

That path is a scan-enable tree of 13 buffers from
clock_control.scan_enable[4], with slews up to 1.0 ns. Past the launch
register the flow's data path is 97 ps slower, its launch clock 17 ps later
and its capture clock 44 ps earlier than sign-off's. The flow's load on each
stage of the data path lies between 1% below and 7% above sign-off's. The
largest stage difference (21 ps) is at the buffer with the highest output
slew (0.9 ns). Both causes found on the T10 layout, the heavier
extraction and the delay calculation, can account for this.

Sign-off's worst check at the fast corner in run T12 is a removal check
rather than hold (+0.067 ns at clock_control.reg_reset.meta/RESET_B in
func). The tables rank hold checks only, as the T10 comparison did. The flow
reads +0.056 ns there (-12 ps). On the T10 layout it read +0.087 ns against
run T11's +0.108 ns (-22 ps).

The slice was not timed again for run T12. Sign-off's own SPEF was not read
in the router's timer on this layout, so the split of the gap between
extraction and delay calculation rests on the T10 layout alone.

.. csv-table:: Run T12 layout, flow against sign-off, func and capture, setup at slow
   :header: "Endpoint", "Sign-off (ns)", "Flow (ns)", "Difference (ps)"
   :widths: 64, 12, 12, 12

   "prim_queue.word_data[15]/D", +0.208, +0.179, -29
   "prim_queue.word_data[28]/D", +0.287, +0.265, -22
   "span_distributor.g_slice[2].slice_walker.g_edge[2].slope[35]/D", +0.288, +0.197, -91
   "span_distributor.g_slice[2].slice_walker.g_edge[2].slope[37]/D", +0.295, +0.202, -92
   "prim_queue.word_data[32]/D", +0.295, +0.275, -20
   "prim_queue.word_data[34]/D", +0.297, +0.278, -19
   "prim_queue.word_data[35]/D", +0.299, +0.280, -19
   "prim_queue.word_data[33]/D", +0.302, +0.283, -19
   "prim_queue.word_data[20]/D", +0.306, +0.285, -21
   "prim_queue.word_data[38]/D", +0.306, +0.286, -20

.. csv-table:: Run T12 layout, flow against sign-off, shift, setup at slow
   :header: "Endpoint", "Sign-off (ns)", "Flow (ns)", "Difference (ps)"
   :widths: 64, 12, 12, 12

   "prim_queue.word_data[18]/SCE", +0.271, +0.149, -122
   "edge_setup.mult_a[0]/SCE", +0.272, +0.117, -155
   "prim_queue.word_data[31]/SCE", +0.275, +0.156, -119
   "edge_setup.mult_a[3]/SCE", +0.278, +0.125, -153
   "edge_setup.mult_a[6]/SCE", +0.279, +0.126, -153
   "edge_setup.mult_a[9]/SCE", +0.280, +0.126, -153
   "scan_out[1]", +0.315, +0.338, +24
   "prim_queue.word_data[6]/SCE", +0.328, +0.206, -121
   "clock_control.g_slice_gate[0]/GATE", +0.456, +0.318, -138
   "span_distributor.g_slice[0].slice_walker.info[83]/SCE", +0.611, +0.434, -178

.. csv-table:: Run T12 layout, flow against sign-off, func, hold at fast
   :header: "Endpoint", "Sign-off (ns)", "Flow (ns)", "Difference (ps)"
   :widths: 64, 12, 12, 12

   "fill_evict.evict_low/A_REN", +0.087, +0.078, -9
   "fill_evict.evict_low/B_DIN[11]", +0.087, +0.085, -2
   "fill_evict.evict_low/A_ADDR[5]", +0.093, +0.085, -8
   "fill_evict.evict_low/A_ADDR[6]", +0.093, +0.087, -6
   "prim_queue.stage_data[34]/D", +0.094, +0.058, -35
   "fill_evict.evict_low/B_DIN[10]", +0.094, +0.092, -3
   "fill_evict.evict_low/A_MEN", +0.095, +0.086, -9
   "prim_queue.stage_data[60]/D", +0.097, +0.060, -36
   "fill_evict.g_slice[3].band.fill_data[2]/D", +0.097, +0.060, -37
   "prim_queue.stage_data[35]/D", +0.098, +0.061, -37

.. csv-table:: Run T12 layout, flow against sign-off, capture, hold at fast
   :header: "Endpoint", "Sign-off (ns)", "Flow (ns)", "Difference (ps)"
   :widths: 64, 12, 12, 12

   "fill_evict.evict_low/A_REN", +0.087, +0.078, -9
   "fill_evict.evict_low/B_DIN[11]", +0.087, +0.085, -2
   "fill_evict.evict_low/A_ADDR[5]", +0.093, +0.085, -8
   "prim_queue.stage_data[34]/D", +0.093, +0.057, -36
   "fill_evict.evict_low/A_ADDR[6]", +0.093, +0.087, -6
   "fill_evict.evict_low/B_DIN[10]", +0.094, +0.092, -3
   "fill_evict.evict_low/A_MEN", +0.095, +0.086, -9
   "prim_queue.stage_data[60]/D", +0.096, +0.059, -37
   "fill_evict.g_slice[3].band.fill_data[2]/D", +0.096, +0.059, -37
   "prim_queue.stage_data[35]/D", +0.098, +0.060, -38

.. csv-table:: Run T12 layout, flow against sign-off, shift, hold at fast
   :header: "Endpoint", "Sign-off (ns)", "Flow (ns)", "Difference (ps)"
   :widths: 64, 12, 12, 12

   "fill_evict.evict_low/A_REN", +0.087, +0.078, -9
   "fill_evict.evict_low/B_DIN[11]", +0.087, +0.085, -2
   "clock_control.ring[4]/D", +0.088, +0.083, -5
   "fill_evict.evict_low/A_ADDR[5]", +0.093, +0.085, -8
   "fill_evict.evict_low/A_ADDR[6]", +0.093, +0.087, -6
   "fill_evict.evict_low/B_DIN[10]", +0.094, +0.092, -3
   "fill_evict.evict_low/A_MEN", +0.095, +0.086, -9
   "fill_evict.evict_high/B_DIN[21]", +0.100, +0.093, -7
   "fill_evict.evict_low/B_DIN[1]", +0.101, +0.092, -9
   "fill_evict.evict_high/B_DIN[20]", +0.103, +0.094, -9
