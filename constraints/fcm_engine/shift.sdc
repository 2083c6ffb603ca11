# Engine scan shift constraints

source /opt/signoff/sdc.tcl

# Core clock, shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock, shift at 100 MHz
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold test_mode high: it is a static test setting, raised before the first
# shift and held through the whole scan test, and it bypasses both reset
# synchronizers. scan_en is free and timed like the scan inputs, from its
# port to every SE pin and clock gate test enable at the 10 ns shift clock;
# with it free, both the SI and the D path of every scan flip-flop are timed.
set_case_analysis 1 [get_ports test_mode]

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

# Core ports, west and east edges
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {req_valid req_data[*] rec_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {req_ready res_valid res_data[*] rec_tvalid rec_tdata[*] rec_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB ports, north edge
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[4]}]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[4]}]
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Bound the resets to one shift period, with no hold check, because each is
# asserted asynchronously. With test_mode high they reach the registers directly.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# Bound both directions of the APB crossing to one shift period, with no hold
# check. Each chain stays in one clock, so only capture paths cross here.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
