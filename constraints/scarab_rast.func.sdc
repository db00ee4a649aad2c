# core clock
create_clock -name clk -period 6.451 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register-port clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# functional mode: the test controller holds test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan-enable copies reset to 0 and load only scan_en, which is held low here, so they stay 0 and scan paths
# are left out of functional timing.
set_case_analysis 0 [get_pins -of_objects [get_nets {u_clock_control.scan_enable[*]}] -filter "direction == output"]

# Only scan-enabled muxes read scan_in, and they never select it while every copy is low, so the inputs are
# held at 0.
set_case_analysis 0 [get_ports scan_in[*]]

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

# primitive stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2.9 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core -max 2.9 [get_ports prim_ready]
set_output_delay {*}$core -min 0.0 [get_ports prim_ready]

# memory read and write
set mem_inputs [get_ports {mem_rd_req_ready mem_rd_data_valid mem_rd_data[*] mem_wr_ready}]
set mem_outputs [get_ports {mem_rd_req_valid mem_rd_req_addr[*] mem_rd_data_ready mem_wr_valid mem_wr_addr[*] mem_wr_data[*]}]
set_input_delay {*}$core -max 2.6 $mem_inputs
set_input_delay {*}$core -min 0.0 $mem_inputs
set_output_delay {*}$core -max 2.6 $mem_outputs
set_output_delay {*}$core -min 0.0 $mem_outputs

# register port
set register [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 9.0 $reg_inputs
set_input_delay {*}$register -min 0.0 $reg_inputs
set_output_delay {*}$register -max 9.0 $reg_outputs
set_output_delay {*}$register -min 0.0 $reg_outputs

# register-port crossings
# The held request and the core's done flag cross in sync_2ff, and the held access and the read data they qualify
# stay stable while the flags are in flight, so each crossing is bounded to one core period instead of being
# timed between the clocks.
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 6.451 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# core reset
# rst_n is asynchronous. It reaches the core's reset synchronizer and, in the register port, the reset synchronizer on
# reg_clk whose output blocks the acknowledge during a core reset. Both paths are bounded to one core period.
set_max_delay 6.451 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
