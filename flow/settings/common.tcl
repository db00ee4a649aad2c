set thread_count 4
set site CoreSite

# routing tracks on the cells' own grid
set tracks {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
}

# global routing capacity kept back by layer
set layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}

# cells that repair and placement must leave alone
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

set tie_low_pin sg13g2_tielo/L_LO
set tie_high_pin sg13g2_tiehi/L_HI
set tie_separation 4.0

# floorplan
set row_min_width 10.0

# scan swap
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set clock_gate_cell sg13g2_lgcp_1
set clock_gate_output GCLK
# a clock mux passes its test-mode input in shift
set clock_mux_test_input A1
set scan_out_gate sg13g2_and2_1
set scan_out_enable test_mode
set synchronizer_first_stage {*.meta*}

# Spare module: the cells that both levels' netlists use most, as kind, cell and count, so that
# a change of a few gates and a register can come from one or two modules. The diodes serve a
# rerouted spare input or a new long load, and are left unconnected.
set spare_module {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  a22oi sg13g2_a22oi_1 2
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xnor2 sg13g2_xnor2_1 1
  xor2 sg13g2_xor2_1 1
  buf sg13g2_buf_2 1
  flop sg13g2_sdfrbpq_1 1
  diode sg13g2_antennanp 2
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# farthest row point from a module at insertion, inside the 150 um that the check allows a cell
set spare_reach 140.0
set kept_ties {}

# scan stitch: serpentine over strips of four rows
set scan_strip_height 15.12

# placement
set port_buffer sg13g2_buf_2
set place_density 0.70
set placement_modes {func}
set place_max_displacement 200
set setup_margin 0.0

# scan enable trees: loads a buffer, and the buffer cell of each level from the leaves up. With no
# cells the enables keep the buffers that placement gave them.
set scan_enable_fanout 8
set scan_enable_tree_cells {}

# clock tree: the kit's fanout limit of 8 binds the leaves too
set cts_cluster_size 8
set cts_max_skew 0.3
set clock_buffer sg13g2_buf_8
set clock_delay_buffer sg13g2_buf_2
set hold_margin 0.03

# antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# hardened blocks whose edge nets get a diode each before global routing
set antenna_guard_blocks {}

# Sign-off's corners scale the extracted capacitance, resistance unscaled, and the routed
# stages time each corner so.
set wire_scales {slow 1.12 typ 1.0 fast 0.88}

# Repair on those wires aims at zero slack. The routed top and slice of run T10 read 2 to 300 ps
# worse in the flow than at sign-off on the worst ten endpoints of each mode and corner.
set routed_setup_margin 0.0

# routing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_thread_count 8
# about what one delay buffer ahead of the register tree adds on extracted wires at the slow corner
set clock_delay_step 0.07
