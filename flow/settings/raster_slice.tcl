
# power grid: rails on Metal1, straps on Metal5 and TopMetal1, supply pins on TopMetal1
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.0
set strap_pitch 40.0
set strap_offset 10.0
# Metal5 straps sit in the middle of a row, off the rails, so the rails' via stacks pass beside them
set cross_layer Metal5
set cross_width 1.8
set cross_pitch 75.6
set cross_offset 20.79
set grid_pin_layers {TopMetal1}
set macro_pin_layer Metal4

# scan: one group, enabled by the slice's own port
set scan_groups {
  slice {root clk enable {port scan_en} chains {0 1 2}}
}

# placement
set place_density 0.66

# clock tree: the banks are clocked ahead of the registers at the slow corner, so their inputs
# meet hold without delay cells and the read register gets the time back
set macro_clock_pins {A_CLK B_CLK}
set macro_clock_lead 1.0
set macro_hold_margin 0.1

# spare modules: an even grid of at most this pitch over each region of rows
set spare_pitch 180.0
