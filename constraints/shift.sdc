source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clocks at the shift rate.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
set_case_analysis 1 [get_ports scan_en]   ;# shift mode, scan inputs selected
set_case_analysis 1 [get_ports test_mode] ;# shift mode, resets taken from the ports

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

# SOUTH: SCAN
# Chain 15 holds the cfg_clk registers, the other chains the core_clk ones.
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core -max 5000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$cfg -max 5000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$cfg -min 0 -add_delay [get_ports {scan_en test_mode}]

# TESTER PORTS
# The tester drives and samples the functional ports at the shift rate, with
# half a period on each side, as for the scan ports.
set_input_delay {*}$core -max 5000 [get_ports {ack_* signal_valid signal_descriptor[*] wait_valid wait_request[*] wake_ready word_ready}]
set_input_delay {*}$core -min 0 [get_ports {ack_* signal_valid signal_descriptor[*] wait_valid wait_request[*] wake_ready word_ready}]
set_output_delay {*}$core -max 5000 [get_ports {credit_return signal_ready wait_ready wake_valid wake_data[*] wake_status[*] word_valid word_data[*] word_status[*]}]
set_output_delay {*}$core -min 0 [get_ports {credit_return signal_ready wait_ready wake_valid wake_data[*] wake_status[*] word_valid word_data[*] word_status[*]}]
set_input_delay {*}$cfg -max 5000 [get_ports {csr_req csr_write csr_address[*] csr_write_data[*]}]
set_input_delay {*}$cfg -min 0 [get_ports {csr_req csr_write csr_address[*] csr_write_data[*]}]
set_output_delay {*}$cfg -max 5000 [get_ports {csr_ack csr_read_data[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {csr_ack csr_read_data[*]}]

# RESETS
# The tester holds both resets inactive while it shifts, since every scan
# flop takes SI over its reset logic. The reset bypass of test mode is then a
# constant path and is not timed here.
set_case_analysis 1 [get_ports core_rst_n] ;# shift mode, reset inactive
set_case_analysis 1 [get_ports cfg_rst_n]  ;# shift mode, reset inactive

# REGISTER PORT CROSSING
# The functional paths between the clocks stay timed in shift. They are bounded
# as in functional mode, because the two trees are not balanced to each other.
set_max_delay 800 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
