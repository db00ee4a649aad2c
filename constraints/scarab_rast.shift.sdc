# core clock at the shift rate
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# shift groups
# The shift sequencer opens one root gate in each clk cycle, slice0 first and the top last, so each group's clock
# keeps one clk pulse in five, one cycle after the previous group's.
create_generated_clock -name shift_slice0 -source [get_ports clk] -edges {1 2 11} [get_pins {u_clock_control.g_slice_gate[0].u_gate.u_gate/GCLK}]
create_generated_clock -name shift_slice1 -source [get_ports clk] -edges {3 4 13} [get_pins {u_clock_control.g_slice_gate[1].u_gate.u_gate/GCLK}]
create_generated_clock -name shift_slice2 -source [get_ports clk] -edges {5 6 15} [get_pins {u_clock_control.g_slice_gate[2].u_gate.u_gate/GCLK}]
create_generated_clock -name shift_slice3 -source [get_ports clk] -edges {7 8 17} [get_pins {u_clock_control.g_slice_gate[3].u_gate.u_gate/GCLK}]
create_generated_clock -name shift_top -source [get_ports clk] -edges {9 10 19} [get_pins {u_clock_control.u_top_gate.u_gate/GCLK}]
set_clock_uncertainty -setup 0.2 [get_clocks shift_*]
set_clock_uncertainty -hold 0.05 [get_clocks shift_*]

# register-port clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# shift mode: test_mode high, scan_en timed
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Where the slices are placed as blocks, a slice group's registers lie inside the slice's timing view and
# the arrival helper finds none, so its ports refer to the arrival at the slice's clock pin. Timed flat,
# the helper finds the slice's own registers.
proc slice_group {clock slice} {
  set words [at_mean_arrival $clock]
  if {"-reference_pin" ni $words} {
    lappend words -reference_pin [get_pins $slice/clk]
  }
  return $words
}
set slice0 [slice_group shift_slice0 u_slice0]
set slice1 [slice_group shift_slice1 u_slice1]
set slice2 [slice_group shift_slice2 u_slice2]
set slice3 [slice_group shift_slice3 u_slice3]

# scan enable
# Its only register is the first scan-enable copy on the ungated clk, whose edges include slice0's, so
# the port refers to clk.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 16.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# The first scan-enable copy takes scan_en only in the ring's top slot, four clk cycles after slice0's edge, so
# the port has four cycles to reach it. The sequencer proof in tests/formal shows both halves while shifting.
# While every copy is low the copy samples at every edge, so the rise that ends a capture is a protocol rule
# of the integration notes and is not timed here.
set first_copy [get_cells -of_objects [get_pins -of_objects [get_nets {u_clock_control.scan_enable[0]}] -filter "direction == output"]]
set_multicycle_path -setup 4 -end -from [get_ports scan_en] -to $first_copy
set_multicycle_path -hold 3 -end -from [get_ports scan_en] -to $first_copy

# scan chains, by group
set top [at_mean_arrival shift_top]
set_input_delay {*}$top -max 16.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$top -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$top -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$top -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay {*}$slice0 -max 16.0 [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$slice0 -min 0.0 [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$slice0 -max 16.0 [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$slice0 -min 0.0 [get_ports {scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$slice1 -max 16.0 [get_ports {scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$slice1 -min 0.0 [get_ports {scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$slice1 -max 16.0 [get_ports {scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$slice1 -min 0.0 [get_ports {scan_out[7] scan_out[8] scan_out[9]}]

set_input_delay {*}$slice2 -max 16.0 [get_ports {scan_in[10] scan_in[11] scan_in[12]}]
set_input_delay {*}$slice2 -min 0.0 [get_ports {scan_in[10] scan_in[11] scan_in[12]}]
set_output_delay {*}$slice2 -max 16.0 [get_ports {scan_out[10] scan_out[11] scan_out[12]}]
set_output_delay {*}$slice2 -min 0.0 [get_ports {scan_out[10] scan_out[11] scan_out[12]}]

set_input_delay {*}$slice3 -max 16.0 [get_ports {scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$slice3 -min 0.0 [get_ports {scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$slice3 -max 16.0 [get_ports {scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$slice3 -min 0.0 [get_ports {scan_out[13] scan_out[14] scan_out[15]}]

# The first unload bit, which slice0's tails take at the last capture edge E, is read 16 ns before slice0's
# first shift edge, and the integration notes put that edge 32 ns after E at the earliest, 8 ns short of
# the group's period. Its path therefore gets 32 ns, of which the output budget takes 16.
set_max_delay 32.0 -from [get_clocks shift_slice0] -to [get_ports {scan_out[4] scan_out[5] scan_out[6]}]

# scan-out gates
# Each group's gate opens on scan_en or the group's scan-enable copy. No change of either is strobed: scan_en
# rises at least 32 ns before E and the first read comes 16 ns after E at the earliest, a copy rises while
# scan_en is high, and it falls four clk cycles after its group's last shift edge, after the group's last
# read. Each path is bounded to one group period instead, and tests/scan/scan_shift_tb.sv asserts the copies' order.
set scan_out_ports [get_ports scan_out[*]]
set copies [get_cells -of_objects [get_pins -of_objects [get_nets {u_clock_control.scan_enable[*]}] -filter "direction == output"]]
set_max_delay 40.0 -from [get_ports scan_en] -to $scan_out_ports
set_max_delay 40.0 -from $copies -to $scan_out_ports

# For the same reason no read can see these paths hold, so their hold checks are dropped. Held, they would tie
# the slice groups' scan ports to clk's mean arrival, 1.5 ns after the slices' clock pins.
set_false_path -hold -from [get_ports scan_en] -to $scan_out_ports
set_false_path -hold -from $copies -to $scan_out_ports


# primitive stream and memory port, on the top group's registers in this mode
set_input_delay {*}$top -max 2.9 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$top -min 0.0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$top -max 2.9 [get_ports prim_ready]
set_output_delay {*}$top -min 0.0 [get_ports prim_ready]

set mem_inputs [get_ports {mem_rd_req_ready mem_rd_data_valid mem_rd_data[*] mem_wr_ready}]
set mem_outputs [get_ports {mem_rd_req_valid mem_rd_req_addr[*] mem_rd_data_ready mem_wr_valid mem_wr_addr[*] mem_wr_data[*]}]
set_input_delay {*}$top -max 2.6 $mem_inputs
set_input_delay {*}$top -min 0.0 $mem_inputs
set_output_delay {*}$top -max 2.6 $mem_outputs
set_output_delay {*}$top -min 0.0 $mem_outputs

# register port
set register [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 9.0 $reg_inputs
set_input_delay {*}$register -min 0.0 $reg_inputs
set_output_delay {*}$register -max 9.0 $reg_outputs
set_output_delay {*}$register -min 0.0 $reg_outputs

# The register-port domain runs on shift_top in this mode, where its registers take scan data, so its ports are
# bounded as crossings from and to reg_clk, to their 9 ns and one core period, and not timed between the clocks.
set_max_delay 15.451 -ignore_clock_latency -from $reg_inputs -to [get_clocks shift_*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks shift_*]
set_max_delay 15.451 -ignore_clock_latency -from [get_clocks shift_*] -to $reg_outputs
set_false_path -hold -from [get_clocks shift_*] -to [get_clocks reg_clk]

# resets
# test_mode bypasses both reset synchronizers, so rst_n and reg_rst_n drive the registers' resets directly. The
# controller holds both high through shift. rst_n is bounded to one clk cycle, and reg_rst_n, which has the
# register port's budget, by the crossing bound above.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
