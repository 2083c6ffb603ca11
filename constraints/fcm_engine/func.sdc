# Engine functional constraints

source /opt/signoff/sdc.tcl

# Core clock, 850 MHz
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock, 125 MHz
create_clock -name apb_clk -period 8000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold test_mode low because it only selects the reset synchronizer bypass that
# shift mode uses.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% because their Liberty is typical only. They are
# inside the slices, so this applies only when the slices are read flat.
set register_file [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_file]} {
  set_timing_derate -early 0.90 -cell_delay $register_file
  set_timing_derate -late 1.10 -cell_delay $register_file
}

# Request and result, west edge
set core_outside [at_mean_arrival core_clk]
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -max 470 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set result_outputs [get_ports {req_ready res_valid res_data[*]}]
set_output_delay {*}$core_outside -max 470 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Record stream, east edge
set_input_delay {*}$core_outside -max 650 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_tready]
set record_outputs [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]
set_output_delay {*}$core_outside -max 650 $record_outputs
set_output_delay {*}$core_outside -min 0 $record_outputs

# Core scan chains, north edge
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max 470 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max 470 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Scan enable, north edge
# Hold scan_en low because it is low throughout functional operation: it
# rises only for shift, and the shift constraints time it from its port to
# every SE pin and clock gate test enable at the 10 ns shift clock. The
# flow's hold repair leaves it free, with this input delay, so that it also
# repairs the scan_en paths (a hold check does not depend on the period).
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 470 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# APB, north edge
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[4]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[4]}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Bound the resets to one period of their own clock, with no hold check, because
# each is asserted asynchronously and released through a synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# Bound both directions of the APB crossing to one core period, with no hold
# check. Requests, acknowledges and scan_enable pass sync_2ff, and the command
# and read data they qualify are held while they are in flight.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
