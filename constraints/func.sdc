source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Test mode is off here. Sign-off also holds scan off, while the layout flow
# reads this file without SIGNOFF_MODE and leaves scan_en free, so that the
# shift paths get hold repair along with the functional ones.
set_case_analysis 0 [get_ports test_mode] ;# functional mode, reset from its synchronizer
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]   ;# functional mode, scan off
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]

# WEST: ACK UPDATES AND CREDIT RETURN
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 520 [get_ports {ack_valid ack_connection[*] ack_psn[*] ack_reserved}]
set_input_delay {*}$core -min 0 [get_ports {ack_valid ack_connection[*] ack_psn[*] ack_reserved}]
set_output_delay {*}$core -max 520 [get_ports credit_return]
set_output_delay {*}$core -min 0 [get_ports credit_return]

# NORTH: SIGNAL DESCRIPTORS AND WAIT REQUESTS
set_input_delay {*}$core -max 320 [get_ports {signal_valid signal_descriptor[*] wait_valid wait_request[*]}]
set_input_delay {*}$core -min 0 [get_ports {signal_valid signal_descriptor[*] wait_valid wait_request[*]}]
set_output_delay {*}$core -max 320 [get_ports {signal_ready wait_ready}]
set_output_delay {*}$core -min 0 [get_ports {signal_ready wait_ready}]

# EAST: WAKE-UPS AND WORD WRITE-THROUGH
set_input_delay {*}$core -max 360 [get_ports {wake_ready word_ready}]
set_input_delay {*}$core -min 0 [get_ports {wake_ready word_ready}]
set_output_delay {*}$core -max 360 [get_ports {wake_valid wake_data[*] wake_status[*] word_valid word_data[*] word_status[*]}]
set_output_delay {*}$core -min 0 [get_ports {wake_valid wake_data[*] wake_status[*] word_valid word_data[*] word_status[*]}]

# SOUTH: REGISTER PORT
set cfg [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg -max 5000 [get_ports {csr_req csr_write csr_address[*] csr_write_data[*]}]
set_input_delay {*}$cfg -min 0 [get_ports {csr_req csr_write csr_address[*] csr_write_data[*]}]
set_output_delay {*}$cfg -max 5000 [get_ports {csr_ack csr_read_data[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {csr_ack csr_read_data[*]}]

# SOUTH: SCAN
# Scan data is not used in functional mode, since scan_in is deselected and
# scan_out is held low by test_mode. Its ports get half a core_clk period so
# that every port is constrained. Chain 15 runs on cfg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$cfg 0 -add_delay [get_ports {scan_en test_mode}]

# RESETS
# Both resets are asynchronous and enter through a synchronizer, or straight
# through the test mode bypass. Their delay is bounded to one core_clk period
# and their hold is not checked.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$cfg 0 [get_ports cfg_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# REGISTER PORT CROSSING
# The request and acknowledge levels pass two-flop synchronizers, and address,
# write data and read data stay held while the request is high, for at least
# two cycles of the receiving clock. One core_clk period bounds every path
# between the clocks, and hold across them is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
