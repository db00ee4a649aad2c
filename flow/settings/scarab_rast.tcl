
# power grid: the top adds TopMetal2 over the whole die
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.0
set strap_pitch 40.0
set strap_offset 10.0
set top_layer TopMetal2
set top_width 10.0
set top_pitch 80.0
set top_offset 30.0
set sram_cross_layer Metal5
set sram_cross_width 2.0
set sram_cross_pitch 20.0
set macro_pin_layer Metal4
set tap_width 20.0

# scan: the top group's registers sit behind the top root gate, also the register-port domain
# through the clock mux; the sequencer, scan-enable copies and core reset synchronizer do not
set scan_groups {
  top {root u_clock_control.u_top_gate.u_gate enable {register u_clock_control.scan_enable[4]} chains {0 1 2 3}}
}

# The register port's output registers lead chain 0, acknowledge first, so that the top's first
# shift of a load gives reg_ack the test controller's own scan_in[0] bit and later shifts fill
# reg_rdata the same way. Ordered by placement alone, reg_ack took its chain neighbour's captured
# state, and a read still in flight when a load began was acknowledged with other logic's data.
set chain_head {
  top {u_register_port.reg_ack u_register_port.reg_rdata}
}

# Only shift opens scan_out, so it is constant in capture and functional modes, where no budget
# covers it. scan_en alone falls after slice0's last shift, while the later groups still shift and
# are read, so each group's gate takes scan_en or the group's own scan-enable copy, through one OR.
set scan_out_enable scan_en
set scan_out_open_cell sg13g2_or2_1
set scan_out_copies {
  u_slice0 u_clock_control.scan_enable[0]
  u_slice1 u_clock_control.scan_enable[1]
  u_slice2 u_clock_control.scan_enable[2]
  u_slice3 u_clock_control.scan_enable[3]
  top u_clock_control.scan_enable[4]
}

# each slice keeps its own three chains, numbered on from these
set block_chains {u_slice0 4 u_slice1 7 u_slice2 10 u_slice3 13}

# the shift sequencer's slot of each group
set shift_slots {u_slice0 0 u_slice1 1 u_slice2 2 u_slice3 3 top 4}

# floorplan: no rows in the strips beside the outer slices, whose cells pulled hundreds of wires
# down a 12 um gap and along the die's south edge
set row_min_width 25.0

# placement: repair sees the shift mode too, and the top's scan enable, with 10,500 loads, gets a
# tree by place, which repair then sizes
set place_density 0.62
set placement_modes {func shift}
set scan_enable_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Placement, tree and global-route repair time both corners on the rules' nominal wires, about 11%
# lighter than sign-off's slow corner, which the placer's estimates cannot scale by corner. The
# top's long enable and band wires lost up to 0.4 ns to it, so those stages keep that back.
# Routed repair reads sign-off's scaled wires and aims at the routed margin.
set setup_margin 0.3

# Routed repair and the ECO stage keep 0.1 ns on sign-off's scaled wires at the top, the slack
# that the specification's closure aims at, since the flow reads no better than sign-off there.
set routed_setup_margin 0.1

# global routing capacity kept back by layer: the band above the slices needs Metal3 for its
# east-west traffic, so less is held back there than in the slice
set layer_adjustments {
  Metal2 0.45
  Metal3 0.3
  Metal4 0.15
  Metal5 0.15
}

# supply taps on TopMetal2: three on the southmost straps over the slices, two on the northmost,
# as shares of the die's width
set south_taps {0.125 0.5 0.875}
set north_taps {0.25 0.75}

# clock tree: the SRAMs and the slices' clock pins are sinks of the tree, each slice with the
# insertion delay that its views give
set macro_clock_pins {}

# antennas: the slice's abstract has no antenna areas
set antenna_guard_blocks {raster_slice}

# spare modules: an even grid of at most this pitch over each region of rows
set spare_pitch 170.0

# The top gate stays open in functional mode, while the unit gates below it close when their unit
# idles. Each module's spare flop takes the unit clock whose registers lie nearest, so that it stops
# with them; a metal-only change that uses it may move its clock pin to any branch of the group.
set spare_clock_gates {
  u_clock_control.g_unit_gate\\[0\\].u_gate.u_gate
  u_clock_control.g_unit_gate\\[1\\].u_gate.u_gate
  u_clock_control.g_unit_gate\\[2\\].u_gate.u_gate
  u_clock_control.g_unit_gate\\[3\\].u_gate.u_gate
}

# the ID register's own ties, one for each bit
set kept_ties {u_register_port.g_id_bit*}
