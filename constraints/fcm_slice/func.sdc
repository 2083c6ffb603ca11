# Slice functional mode

# core_clk
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
# The timing views are written with sdc_for_models set, because a driving
# cell on clk would be counted into every arc of the model.
if {![info exists ::sdc_for_models] || !$::sdc_for_models} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Each version gives every port group its earliest (min) and latest (max)
# delay in ps. Version 1 splits the period: the station register and wire
# take 350 ps on each side, the slice keeps 826 ps. Version 2 comes from flat
# timing of both levels and is written by checks/rebudget.py.
set budget_v1_input {
    reset    {min 0 max 350}
    update   {min 0 max 350}
    command  {min 0 max 350}
    snapshot {min 0 max 350}
    scan     {min 0 max 350}
}
set budget_v1_output {
    reset    {min 0 max 350}
    update   {min 0 max 350}
    command  {min 0 max 350}
    snapshot {min 0 max 350}
    scan     {min 0 max 350}
}

# Read version 2 where it has been written
# Selecting it without the file stops at the selection with an unknown
# variable.
set budget_v2_file [file join [file dirname [info script]] budget_v2.tcl]
if {[file exists $budget_v2_file]} {
    source $budget_v2_file
}

# Select the version
# Version 2 is in force. Version 1 split the period evenly before the top
# existed; flat timing of the routed top then showed the snapshot outputs'
# hold short by up to 10.8 ps in four of the eight instances while most
# maximum delays had hundreds of picoseconds to spare. Version 2 takes each
# port group from the worst of the eight placed instances.
set input_budget $budget_v2_input
set output_budget $budget_v2_output

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Reset and ready
set_input_delay {*}$outside -max [dict get $input_budget reset max] [get_ports rst_n]
set_input_delay {*}$outside -min [dict get $input_budget reset min] [get_ports rst_n]
set_output_delay {*}$outside -max [dict get $output_budget reset max] [get_ports slice_ready]
set_output_delay {*}$outside -min [dict get $output_budget reset min] [get_ports slice_ready]

# Update and result
set_input_delay {*}$outside -max [dict get $input_budget update max] [get_ports upd_*]
set_input_delay {*}$outside -min [dict get $input_budget update min] [get_ports upd_*]
set_output_delay {*}$outside -max [dict get $output_budget update max] [get_ports res_*]
set_output_delay {*}$outside -min [dict get $output_budget update min] [get_ports res_*]

# Command and response
set_input_delay {*}$outside -max [dict get $input_budget command max] [get_ports cmd_*]
set_input_delay {*}$outside -min [dict get $input_budget command min] [get_ports cmd_*]
set_output_delay {*}$outside -max [dict get $output_budget command max] [get_ports rsp_*]
set_output_delay {*}$outside -min [dict get $output_budget command min] [get_ports rsp_*]

# Snapshot stream
set_input_delay {*}$outside -max [dict get $input_budget snapshot max] [get_ports {scan_start snap_credit}]
set_input_delay {*}$outside -min [dict get $input_budget snapshot min] [get_ports {scan_start snap_credit}]
set_output_delay {*}$outside -max [dict get $output_budget snapshot max] [get_ports {snap_valid snap_second snap_flow[*] snap_data[*]}]
set_output_delay {*}$outside -min [dict get $output_budget snapshot min] [get_ports {snap_valid snap_second snap_flow[*] snap_data[*]}]

# Scan
# scan_en is held at 0 here because it is low throughout functional
# operation: it rises only for shift, and the shift constraints time it
# from its port to every SE pin and clock gate test enable. The timing views
# keep it free, so that the top's shift mode sees its arcs, and the flow's
# hold repair leaves it free, so that it repairs the shift paths into SI and
# the scan_en paths too (a hold check does not depend on the period).
set_input_delay {*}$outside -max [dict get $input_budget scan max] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min [dict get $input_budget scan min] [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [dict get $output_budget scan max] [get_ports scan_out[*]]
set_output_delay {*}$outside -min [dict get $output_budget scan min] [get_ports scan_out[*]]
if {![info exists ::sdc_for_models] || !$::sdc_for_models} {
    set_case_analysis 0 [get_ports scan_en]
}
